Multicycle assertions on bad inputs
===================================

Each multicycle exception in the constraints rests on an assertion that every
bench run carries: ``output_hold`` in ``vcp_vital_out`` (vital outputs and
``fault_n``, two cycles), ``done_hold`` and ``fail_hold`` in ``vcp_core``
(self-test status pins, two cycles) and ``sample_once_per_frame`` in
``vcp_clock_ctrl`` (``scan_en`` into its sampler, four ``tck`` cycles). Each was
seen to fail once on a copy of the RTL that breaks its rule, at commit
9771881, with ``make bench`` on the copy:

=============================================== ========================================= ===========================
Bad copy                                        Failing run                               Message
=============================================== ========================================= ===========================
``status_done`` toggles while the test is done  ``+test=mbist``                           ``done_hold`` failed
the ``scan_en`` sampler loads on every edge     ``+test=mbist`` (test-mode frames)        ``sample_once_per_frame``
                                                                                          failed
=============================================== ========================================= ===========================

``output_hold`` was seen to fail in the same way when the vital outputs were
made to change on every edge, before the unit was committed. The clean RTL
passes all eleven runs.
