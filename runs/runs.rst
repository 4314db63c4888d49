Runs
====

One row per run that decided something. Times are wall clock on 8 threads. WNS and TNS are setup
at the slow corner in ``func``, hold is the worst hold at the fast corner, all in ps. Area is the
standard-cell area without fill, taps and macros (n/m: not measured). Rows up to global routing
give the flow's own slacks; the first pass gives sign-off's, whose worst hold in ``shift`` was
-49.5 ps in the first pass and -8.5 ps in the second. For the repair stage's detailed routes,
which were stopped, DRC gives the router's violations after the last iteration. ``11 op`` counts open nets that sign-off found.
The row ``release_1_1_base`` gives the flow's final report for setup and the repair stage's own
``shift`` hold after its route.

=================  ================  =========  ======  ====  ======  ========  =====  ==========  ================
Run                RTL commit        Stage      WNS     TNS   Hold    Overflow  DRC    Area (um2)  Record
=================  ================  =========  ======  ====  ======  ========  =====  ==========  ================
place_trial        9c8632d           placement  +12.8   0     -11.0   n/a       n/a    9,406       `place_trial`_
route_attempt      633ed02           glob. rt.  -19.0   -43   +4.5    0         n/a    n/m         `route_attempt`_
place_retimed      e594ea5           placement  +23.3   0     -9.6    n/a       n/a    n/m         `place_retimed`_
tree_balanced      e594ea5           glob. rt.  -5.2    -5    +4.8    0         n/a    10,168      `clock_tree`_
tree_regrouped     e594ea5           glob. rt.  -4.7    -5    +5.0    0         n/a    9,811       `clock_tree`_
first_pass         e594ea5           sign-off   -10.2   -22   -11.4   0         0      9,575       `first_pass`_
second_pass        e594ea5           sign-off   -12.2   -24   -5.6    0         0      9,708       `first_pass`_
third_pass_grt     e594ea5           glob. rt.  -17.1   -17   +17.5   0         n/a    n/m         `third_pass`_
third_pass         e594ea5           sign-off   -4.0    -4    -4.0    0         0      10,240      `third_pass`_
repair_third       e594ea5           det. rt.   n/m     n/m   n/m     n/a       1,636  n/m         `route_repair`_
repair_padded      e594ea5           det. rt.   n/m     n/m   n/m     n/a       1,735  n/m         `route_repair`_
repair_no_ndr      e594ea5           sign-off   -0.01   0     -13.0   n/a       0      n/m         `route_repair`_
repair_estimate    e594ea5           repair     n/a     n/a   n/a     n/a       n/a    n/a         `route_repair`_
third_rebuilt      e594ea5           sign-off   -4.0    -4    -4.0    0         0      10,240      `third_pass`_
tree_gate_copies   e594ea5           glob. rt.  +1.4    0     +18.0   0         n/a    n/m         `clock_tree`_
eco_open_nets      e594ea5 + eco/    sign-off   n/m     n/m   n/m     n/a       n/m    n/m         `route_repair`_
eco_revision       e594ea5 + eco/    sign-off   +9.8    0     -1.6    n/a       0      10,274      `eco_revision`_
repair_seventh     e594ea5           sign-off   +0.3    0     +4.0    n/a       0      10,251      `route_repair`_
eco_repaired_base  e594ea5 + eco/    sign-off   -1.2    -1    +7.2    n/a       0      10,278      `eco_revision`_
clean_signoff      e594ea5           sign-off   +0.3    0     +4.0    n/a       0      10,251      `route_repair`_
eco_vt_swap        e594ea5 + eco/    sign-off   +12.5   0     +7.2    n/a       11 op  n/m         `eco_revision`_
eco_vt_apply       e594ea5 + eco/    sign-off   +12.5   0     +7.2    n/a       0      10,278      `eco_revision`_
release_base       e594ea5           sign-off   +0.3    0     +4.0    n/a       0      10,251      `eco_revision`_
release_eco        e594ea5 + eco/    sign-off   +12.5   0     +7.2    n/a       0      10,278      `eco_revision`_
power_1_0          e594ea5           det. rt.   n/m     n/m   n/m     0         0      n/m         `power_breakdown`_
tree_design_f7     e594ea5           glob. rt.  +10.2   0     +17.9   0         n/a    n/m         `clock_tree_design`_
tree_design_f10    e594ea5           glob. rt.  +10.6   0     +17.7   0         n/a    n/m         `clock_tree_design`_
tree_chains_g1     e594ea5           glob. rt.  -12.8   -45   n/m     0         n/a    n/m         `clock_power`_
release_1_1_grt    e594ea5           glob. rt.  +11.0   0     +18.0   0         n/a    10,106      `clock_power`_
release_1_1_base   e594ea5           repair     +9.9    0     -10.9   n/a       0      10,141      `clock_power`_
base_1_1_signoff   e594ea5           sign-off   +9.9    0     -10.9   n/a       0      9,905       `clock_power`_
eco_1_1_signoff    e594ea5 + eco/    sign-off   +13.5   0     +3.1    n/a       0      9,933       `clock_power`_
tree_macro_g3      e594ea5           glob. rt.  +9.3    0     +16.8   0         n/a    n/m         `clock_power`_
hold_touch_kept    e594ea5           det. rt.   n/m     n/m   n/m     n/a       128    n/m         `hold_repair`_
hold_trial_base    e594ea5           sign-off   +11.8   0     +9.9    n/a       0      9,911       `hold_repair`_
hold_trial_eco     e594ea5 + eco/    sign-off   +13.8   0     +11.7   n/a       0      9,938       `hold_repair`_
release_run_base   e594ea5           sign-off   +4.1    0     +8.6    0         0      9,952       `release_run_1_1`_
release_run_eco    e594ea5 + eco/    sign-off   +3.2    0     +11.5   n/a       0      9,979       `release_run_1_1`_
eco_load_buffer    e594ea5 + eco/    sign-off   +14.4   0     +11.4   n/a       0      9,980       `release_run_1_1`_
tree_gates_pins    e594ea5           glob. rt.  +10.7   0     +18.0   0         n/a    n/m         `release_run_1_1_second`_
release2_base      e594ea5           sign-off   +14.7   0     +6.7    0         0      9,920       `release_run_1_1_second`_
release2_eco       e594ea5 + eco/    sign-off   +15.5   0     +12.0   n/a       0      9,948       `release_run_1_1_second`_
release3_base      570e90c           sign-off   +14.7   0     +6.7    0         0      9,920       `release_run_1_2`_
release3_eco       570e90c + eco/    sign-off   +15.5   0     +12.0   n/a       0      9,948       `release_run_1_2`_
rebuild3_base      570e90c           sign-off   +14.7   0     +6.7    0         0      9,920       `release_1_2_rebuild`_
rebuild3_eco       570e90c + eco/    sign-off   +15.5   0     +12.0   n/a       0      9,948       `release_1_2_rebuild`_
=================  ================  =========  ======  ====  ======  ========  =====  ==========  ================

.. _place_trial: place_trial.rst
.. _route_attempt: route_attempt.rst
.. _place_retimed: place_retimed.rst
.. _clock_tree: clock_tree.rst
.. _first_pass: first_pass.rst
.. _third_pass: third_pass.rst
.. _route_repair: route_repair.rst
.. _eco_revision: eco_revision.rst
.. _clock_tree_design: clock_tree_design.rst
.. _power_breakdown: power_breakdown.rst
.. _hold_repair: hold_repair.rst
.. _clock_power: clock_power.rst
.. _release_run_1_1: release_run_1_1.rst
.. _release_run_1_1_second: release_run_1_1_second.rst
.. _release_run_1_2: release_run_1_2.rst
.. _release_1_2_rebuild: release_1_2_rebuild.rst
