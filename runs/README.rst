..
   ===========================================================================
   README.rst  run records of the associator
   ===========================================================================

==========================================
Run Records
==========================================

``runs.csv`` holds one line for each run that decided something: the level,
the last stage reached, setup WNS and TNS at ss_100C_1v60, hold WNS at
ff_n40C_1v95 (over all three corners from ``pair_engine_route_6`` and
``associator_route_3`` on), global-route overflow, the router's DRC count, the design
area, and the commit whose files made the run. The commit is empty for runs
made from files that were changed again before they were committed. Each
run has a short record, ``LEVEL_STAGE_N.rst``, with the tool's own lines,
the diagnosis, the fix that followed and the figures before and after, and
the pictures of the placed and routed levels are kept beside them.
