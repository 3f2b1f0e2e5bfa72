module atu_slice (clk,
    scan_en,
    req_valid,
    ft_req_in_valid,
    ft_rsp_out_ready,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input req_valid;
 input ft_req_in_valid;
 input ft_rsp_out_ready;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_link;
 wire chain1_link;

 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk),
    .QN(chain0_link),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(chain0_link));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk),
    .QN(chain1_link),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(chain1_link));
 fakeram_256x64 \g_bank[0].u_bank.u_macro  ();
 fakeram_256x64 \g_bank[1].u_bank.u_macro  ();
 fakeram_256x64 \g_bank[2].u_bank.u_macro  ();
 fakeram_256x64 \g_bank[3].u_bank.u_macro  ();
 fakeram_256x64 \g_bank[4].u_bank.u_macro  ();
 fakeram_256x64 \g_bank[5].u_bank.u_macro  ();
 fakeram_256x64 \g_bank[6].u_bank.u_macro  ();
 fakeram_256x64 \g_bank[7].u_bank.u_macro  ();
 fakeram7_256x32 \u_directory.u_macro  ();
endmodule
