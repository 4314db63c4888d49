Rebuild of release 1.2 on a new machine
=======================================

The release 1.2 databases were rebuilt from commit 5d2a250 on a machine that held no build folder,
with ``build/`` a link to an empty folder and 8 threads. The commit differs from release 1.2
(e398720) only in run records, documents and the text of the ``equiv`` pending row, so the design,
flow and sign-off configurations are those of the release. The run was made to try the revision's
``equiv`` ``tool:`` row again and to run ``signoff run --release`` on the base, which the release
run of 1.2 did not do.

Steps, in this order:

1. ``make eco-synth`` (both revision steps' synthesis), then ``make eco-route``, which builds the
   base through the repair stage and then the revision. ``make eco-route`` ran from 22:01:42 to
   01:47:09, 3 h 45 min 27 s, and exited 0. For its first 13 minutes a CI run shared the machine,
   and for 50 minutes of the revision's steps the base's sign-off run below did.
2. ``signoff run signoff/mre_engine.toml -j 4 --release`` on the base's final databases, as soon as
   the repair stage had written them, beside the revision's steps (its out-of-memory score raised,
   as in ``make signoff``).
3. ``signoff run signoff/mre_engine_eco.toml -j 10`` on the revision, and ``make
   check-register-equiv check-register-equiv-bad`` on its final netlist.
4. ``make picture`` on the base's final database.

Beside the first 13 minutes of step 1, ``.ci/run`` in a fresh clone of 5d2a250 with an empty HOME
passed in 16 min 11 s.

Not run: ``make signoff`` as a whole, the other own checks, ``make handoff`` and the hand-off SDC
check, so none of those is claimed for this rebuild. Release 1.2's own run
(``release_run_1_2``) ran them all.

Build
-----

The stage logs give, against the release run of 1.2 on the earlier machine:

========================================================  ===================  ===================
Stage                                                     This rebuild         Release run of 1.2
========================================================  ===================  ===================
global route of the base                                  12 min 43 s          14 min 19 s
detailed route of the base                                49 min 33 s          55 min 09 s
repair stage's detailed route of the base                 43 min 17 s          55 min 18 s
revision's detailed route                                 44 min 29 s          1 h 02 min 55 s
base sign-off run's ``drc`` item, ``-j 4``                 2,976 s              4,017 s
========================================================  ===================  ===================

The base's global route, the repair stage and the revision's steps printed the lines of the release
run::

   Total          7528570       1230205           16.34%             0 /  0 /  0
   repair: hold shift, 139 stages on 139 endpoints, 1 left short
   repair: hold shift, u_ctrl_regs.cmd_wdata[111]$_DFF_P_/D left at 1.5 ps (setup)
   repair: 278 cells added, 0 removed, 3 resized, 0 moved, 282 neighbours, 1285 nets routed again, 278 of them made again
   eco: cells added 162, removed 0, resized 0, moved 0
   eco: cells added 69, removed 0, resized 0, moved 0
   repair: 24 cells added, 0 removed, 3 resized, 143 moved, 221 neighbours, 1041 nets routed again, 255 of them made again
   vt_swap: 8 cells swapped, 0 taken back

``make picture`` on the rebuilt base gave a picture with no pixel different from
``images/release_run_1_2_layout.png`` (ImageMagick ``compare -metric AE``: 0); the files differ
only in the PNG header's time stamp.

Base: ``signoff run --release``
-------------------------------

::

   PASS  drc          3 of 3 items passed, 2976 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.014655 hold_slack_ns=0.006709 ... power_outside_macros_mw=7.4734
   SIGNOFF PASS mre_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars pass, and ``record`` finds every figure equal to ``runs/signoff.csv``, the file
that the release run of 1.2 wrote. The run took 49 min 46 s.

Revision: ``equiv`` tried again
-------------------------------

signoff 1.6d, as in the release run::

   OPEN  equiv        5 of 6 items passed, 604 s
         error registers: 4 of 11744 registers' next states are undecided: u_key_lookup.bank_addr[1], u_key_lookup.bank_addr[2], u_key_lookup.bank_addr[6], u_key_lookup.bank_addr[9] ...

The same four CRC registers are left undecided, so the ``tool:`` row stands. ``make
check-register-equiv`` on the rebuilt revision's final netlist proved all four next states equal
(41 s with its bad cases), and both bad cases failed as they should::

   PASS register_equiv 4 of 4 registers
   FAIL register_equiv u_key_lookup.bank_addr[1] different, counterexample confirmed by simulation in ...
   FAIL register_equiv u_key_lookup.bank_addr[2] register missing in the gate netlist

The revision's whole sign-off run (23 min 50 s, ``-j 10``) gave::

   PASS  drc          3 of 3 items passed, 1420 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.01546 hold_slack_ns=0.011963 ... power_outside_macros_mw=7.5065
   SIGNOFF OPEN mre_engine_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults

Every figure equals the revision's row of ``runs/signoff.csv``.

What was not checked
--------------------

- The hand-off views were not rebuilt, and the own checks other than the register proof were not
  run on this rebuild.
- No database of the release run of 1.2 was kept, so the layouts were not compared as files; the
  comparison rests on the repair and revision log lines, the sign-off figures and the picture.
