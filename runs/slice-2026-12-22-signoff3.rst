Slice, third sign-off run
=========================

The slice's whole sign-off run on commit 8a53c86 (``signoff run signoff/atu_slice.toml -j 6
--record``): **SIGNOFF PASS**, 27 checks passed, and frozen, antenna, rebuilt, levels,
goals, faults and record do not apply.

Two things changed since the second run. The testbench now catches 28 of 30 mutants over
all modules and 18 of 20 in control logic (the bar is 26 and 14). And each constant output
of the slice (``cmd_data[4:0]``) has a tie of its own, placed by a hook before detailed
routing, because one shared tie joined four of the top's nets at each slice. The first try
of that hook moved the port whose name the net bore, and the structure check then found
``cmd_data[0]`` with two drivers; the hook now keeps that port on the original net.

===============================  =========================
Figure                           Value
===============================  =========================
Setup, func SS / TT / FF         +24.0 / +152.9 / +223.8 ps
Hold, func SS / TT / FF          +23.6 / +12.4 / +6.3 ps
Static IR drop                   0.77% (5.36 mV)
Power (workload, TT)             51.6 mW, 45.7 mW of it SRAMs
Placed cells                     20,833
Cell area and SRAM area          3,559 and 5,969 um2
Mutants                          28 of 30, control 18 of 20
===============================  =========================

::

    PASS  drc          3 of 3 items passed, 970 s
    PASS  mutants      2 of 2 items passed, 1220 s
    SIGNOFF PASS atu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run shared the machine with the top's layout and, for its last minutes, with the
top's sign-off run.
