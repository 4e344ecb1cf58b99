.. ----------------------------------------------------------------------------
.. README.rst    table of runs
.. ----------------------------------------------------------------------------

==========================================
Runs
==========================================

Each run that decided something has a record in this folder. The table gives
the stage each run reached and its main figures, at the slow corner with the
``func`` constraints.

.. table:: Runs

   ===  ====================  ================  =========  ==========  ====  ========  =====  ===============  ===========================
   Run  Commit                Stage reached     WNS, ns    TNS, ns     Hold  Overflow  DRC    Area             Record
   ===  ====================  ================  =========  ==========  ====  ========  =====  ===============  ===========================
   1    03864c2               synthesis                                                       166,188 cells    first_synthesis.rst
   2    2f1ae03               RTL bench                                                                        bench_first_pass.rst
   3    cca3bb2               global route      -3.49      -522                    3,675      53.0% of the L   placement_1.rst
   4    3bcf7fd               placement         -0.66      -134                               53.2% of the L   placement_2.rst
   ===  ====================  ================  =========  ==========  ====  ========  =====  ===============  ===========================

Empty cells were not measured in that run. Hold is not judged before the
clock tree, and DRC is not run before detailed routing.
