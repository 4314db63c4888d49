Placement after the checksum retiming
=====================================

The flow through placement as CI runs it (``make ci`` in a fresh clone of commit fc02606, RTL of
commit e594ea5, 8 threads, 14 minutes for the whole CI run). The only change against the route
attempt that matters for timing is the prefix-adder fold in ``mre_rewriter``. Figures are the flow's
own metrics after detailed placement (``3_5_place_dp.json``), ideal clocks, worst over both corners.

==========================  ==============  ==============
Figure                      RTL 633ed02     RTL e594ea5
==========================  ==============  ==============
setup worst slack           +2.3 ps         +23.3 ps
setup TNS                   0               0
hold worst slack            -10.5 ps        -9.6 ps
die (um)                    311.0 x 259.2   311.0 x 259.2
start utilization           45.93%          45.92%
==========================  ==============  ==============

The retiming gained 21 ps at placement, less than the 240 ps that synthesis alone showed for the
fold, because the worst paths now lie elsewhere. The floorplan check (16 chains, 731 to 732
flip-flops, 12 synchronizer flip-flops off the chains) and ``signoff run --early`` passed in the same
run. No clock tree or routing was run on this RTL, and the paths behind the new worst slack were not
read.
