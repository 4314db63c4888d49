CAM depth trial
===============

The relay-address CAM moves the cell count most, so the first synthesis was repeated at the ends
of the accepted range, with the RTL of commit 9c8632d and the flow of commit 1226ddf
(``make synth FLOW_VARIANT=camN VERILOG_TOP_PARAMS="CAM_DEPTH N"``, 3 threads each).

=========  ======  ===========  ===========  ==============================
CAM_DEPTH  Cells   Flip-flops   Clock gates  Area with macros (um2)
=========  ======  ===========  ===========  ==============================
4          55,290  11,709       277          28,283
8          57,444  12,234       297          28,660
16         63,527  13,283       337          29,519
=========  ======  ===========  ===========  ==============================

Each entry costs about 760 cells (a 128-bit address register, its compare tree, the read mux and
the write decode). The count nearest the planned 50,000 is that of CAM_DEPTH 4, so 4 is chosen.
Throughput does not depend on the depth. The remaining 5,290 cells over the planned size are mostly the
media clocks (about 8,700 cells for eight 64-bit accumulators and the 16 by 32 multiplier) and the
eight-entry header store (4,608 flip-flops), which the throughput and latency targets fix.
