VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 106920 149040 ) ;
COMPONENTS 13 ;
    - chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20034 21600 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 25056 21600 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20034 24300 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 25056 24300 ) N ;
    - g_bank\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 0 64560 ) FN ;
    - g_bank\[1\].u_bank.u_macro fakeram_256x64 + FIXED ( 36740 64560 ) N ;
    - g_bank\[2\].u_bank.u_macro fakeram_256x64 + FIXED ( 53460 64560 ) N ;
    - g_bank\[3\].u_bank.u_macro fakeram_256x64 + FIXED ( 90200 64560 ) N ;
    - g_bank\[4\].u_bank.u_macro fakeram_256x64 + FIXED ( 0 107040 ) FN ;
    - g_bank\[5\].u_bank.u_macro fakeram_256x64 + FIXED ( 36740 107040 ) N ;
    - g_bank\[6\].u_bank.u_macro fakeram_256x64 + FIXED ( 53460 107040 ) FN ;
    - g_bank\[7\].u_bank.u_macro fakeram_256x64 + FIXED ( 90200 107040 ) N ;
    - u_directory.u_macro fakeram7_256x32 + FIXED ( 49280 11520 ) N ;
END COMPONENTS
PINS 11 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -53460 -144 ) ( 53460 144 )
        + LAYER M6 ( -53460 5256 ) ( 53460 5544 )
        + LAYER M6 ( -53460 10656 ) ( 53460 10944 )
        + LAYER M6 ( -53460 16056 ) ( 53460 16344 )
        + LAYER M6 ( -53460 21456 ) ( 53460 21744 )
        + LAYER M6 ( -53460 26856 ) ( 53460 27144 )
        + LAYER M6 ( -53460 32256 ) ( 53460 32544 )
        + LAYER M6 ( -53460 37656 ) ( 53460 37944 )
        + LAYER M6 ( -53460 43056 ) ( 53460 43344 )
        + LAYER M6 ( -53460 48456 ) ( 53460 48744 )
        + LAYER M6 ( -53460 53856 ) ( 53460 54144 )
        + LAYER M6 ( -53460 59256 ) ( 53460 59544 )
        + LAYER M6 ( -53460 64656 ) ( 53460 64944 )
        + LAYER M6 ( -53460 70056 ) ( 53460 70344 )
        + LAYER M6 ( -53460 75456 ) ( 53460 75744 )
        + LAYER M6 ( -53460 80856 ) ( 53460 81144 )
        + LAYER M6 ( -53460 86256 ) ( 53460 86544 )
        + LAYER M6 ( -53460 91656 ) ( 53460 91944 )
        + LAYER M6 ( -53460 97056 ) ( 53460 97344 )
        + LAYER M6 ( -53460 102456 ) ( 53460 102744 )
        + LAYER M6 ( -53460 107856 ) ( 53460 108144 )
        + LAYER M6 ( -53460 113256 ) ( 53460 113544 )
        + LAYER M6 ( -53460 118656 ) ( 53460 118944 )
        + LAYER M6 ( -53460 124056 ) ( 53460 124344 )
        + LAYER M6 ( -53460 129456 ) ( 53460 129744 )
        + LAYER M6 ( -53460 134856 ) ( 53460 135144 )
        + LAYER M6 ( -53460 140256 ) ( 53460 140544 )
        + LAYER M6 ( -53460 145656 ) ( 53460 145944 )
        + FIXED ( 53460 513 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -53460 -144 ) ( 53460 144 )
        + LAYER M6 ( -53460 5256 ) ( 53460 5544 )
        + LAYER M6 ( -53460 10656 ) ( 53460 10944 )
        + LAYER M6 ( -53460 16056 ) ( 53460 16344 )
        + LAYER M6 ( -53460 21456 ) ( 53460 21744 )
        + LAYER M6 ( -53460 26856 ) ( 53460 27144 )
        + LAYER M6 ( -53460 32256 ) ( 53460 32544 )
        + LAYER M6 ( -53460 37656 ) ( 53460 37944 )
        + LAYER M6 ( -53460 43056 ) ( 53460 43344 )
        + LAYER M6 ( -53460 48456 ) ( 53460 48744 )
        + LAYER M6 ( -53460 53856 ) ( 53460 54144 )
        + LAYER M6 ( -53460 59256 ) ( 53460 59544 )
        + LAYER M6 ( -53460 64656 ) ( 53460 64944 )
        + LAYER M6 ( -53460 70056 ) ( 53460 70344 )
        + LAYER M6 ( -53460 75456 ) ( 53460 75744 )
        + LAYER M6 ( -53460 80856 ) ( 53460 81144 )
        + LAYER M6 ( -53460 86256 ) ( 53460 86544 )
        + LAYER M6 ( -53460 91656 ) ( 53460 91944 )
        + LAYER M6 ( -53460 97056 ) ( 53460 97344 )
        + LAYER M6 ( -53460 102456 ) ( 53460 102744 )
        + LAYER M6 ( -53460 107856 ) ( 53460 108144 )
        + LAYER M6 ( -53460 113256 ) ( 53460 113544 )
        + LAYER M6 ( -53460 118656 ) ( 53460 118944 )
        + LAYER M6 ( -53460 124056 ) ( 53460 124344 )
        + LAYER M6 ( -53460 129456 ) ( 53460 129744 )
        + LAYER M6 ( -53460 134856 ) ( 53460 135144 )
        + LAYER M6 ( -53460 140256 ) ( 53460 140544 )
        + LAYER M6 ( -53460 145656 ) ( 53460 145944 )
        + FIXED ( 53460 897 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 54000 48 ) N ;
    - ft_req_in_valid + NET ft_req_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 5328 148992 ) N ;
    - ft_rsp_out_ready + NET ft_rsp_out_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 6432 148992 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 74832 48 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 56688 48 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 57744 48 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 58800 48 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 59856 48 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 60960 48 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT + SOFT RECT ( 16720 64560 ) ( 36740 149040 ) ;
    - PLACEMENT + SOFT RECT ( 70180 64560 ) ( 90200 149040 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 11 ;
    - chain0_link ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - chain1_link ( chain1_flop0 QN ) ( chain1_flop1 SI ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK ) + USE SIGNAL ;
    - ft_req_in_valid ( PIN ft_req_in_valid ) + USE SIGNAL ;
    - ft_rsp_out_ready ( PIN ft_rsp_out_ready ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain1_flop0 SE ) ( chain1_flop1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_flop1 QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_flop1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
