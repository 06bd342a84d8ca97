==============================
Testbench, coverage and mutants
==============================

The testbench runs of ``signoff run --only design,bench`` all pass on the RTL
and print:

.. code-block:: text

   figures: bench_uniform_rate=0.9965 bench_hot_rate=1 bench_bank_rate=0.5

The longest FLUSH to FLUSH_DONE seen with ``out_ready`` held high was 408
core cycles. The coverage check passes. The faults of the second review
(``tests/faults``) are both caught by the bench:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 114 s

Mutants
=======

The mutant check passes its bars, with these survivors, which are open
weaknesses of the bench:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Survivor
     - Why no run catches it
   * - ``agg_bank.sv``: ``~bcast_valid`` stuck at 1 in ``idle``
     - the ingress barrier also waits for its own broadcast register, so the
       term is covered twice
   * - ``agg_reset_sync.sv``: ``~rst_n_async`` stuck at 1 (the test-mode
       bypass)
     - every functional run holds ``test_mode`` low, and no run drives the
       reset bypass of shift mode
   * - ``agg_ingress.sv``: ``request_epoch[11]`` stuck at 0
     - needs 2,048 FLUSHes in one run
   * - ``agg_bank_pipe.sv``: constant of ``free_credits > 1`` inverted
     - the walker still gets its issue when records may spend the last
       credit, and no run measures the walk bound with the emission queue
       full
   * - ``agg_ingress.sv``: ``head_flush`` stuck at 1 in ``~head_flush``
     - an ERROR beat then waits for the barrier, and no run checks that an
       ERROR is answered while the banks are blocked
   * - ``agg_bank_pipe.sv``: ``init_index[6]`` inverted
     - the init walk visits the slots in another order and still clears
       every one

The first, third and sixth show no difference that a short run can reach.
The others need new directed runs: a shift-mode reset run, an ERROR while
``out_ready`` is low and every bank waits for emission credits, and a walk
under a hot stream with the emission queue full.
