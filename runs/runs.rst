Runs
====

One row per run that decided something. Times are wall clock on 8 threads. WNS and TNS are setup
at the slow corner in ``func``, hold is the worst hold at the fast corner, all in ps. Area is the
standard-cell area without fill, taps and macros (n/m: not measured).

=================  ================  =========  ======  ====  ======  ========  =====  ==========  ================
Run                RTL commit        Stage      WNS     TNS   Hold    Overflow  DRC    Area (um2)  Record
=================  ================  =========  ======  ====  ======  ========  =====  ==========  ================
place_trial        9c8632d           placement  +12.8   0     -11.0   n/a       n/a    9,406       `place_trial`_
route_attempt      633ed02           glob. rt.  -19.0   -43   +4.5    0         n/a    n/m         `route_attempt`_
place_retimed      e594ea5           placement  +23.3   0     -9.6    n/a       n/a    n/m         `place_retimed`_
=================  ================  =========  ======  ====  ======  ========  =====  ==========  ================

.. _place_trial: place_trial.rst
.. _route_attempt: route_attempt.rst
.. _place_retimed: place_retimed.rst
