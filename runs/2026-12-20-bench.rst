===============================
Testbench, coverage and mutants
===============================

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

The mutant check passes its bars with 28 of 30 caught over all modules and
18 of 20 in control logic:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 362 s

Two directed segments were added for survivors of the earlier mutant run. The
``reset_stages`` run now ends with resets in test mode (``scan_en`` low). With
``test_mode`` high it checks that a held egress beat and ``in_ready`` stay high,
that ``out_valid`` is low one egress edge after ``egress_rst_n`` falls and that
``in_ready`` is low one core edge after ``core_rst_n`` falls. ``test_mode`` is
lowered while each reset port is still low, and the domain is then released
normally. The ``config`` run now sends an unknown opcode while the walk of a
full table is held by ``out_ready`` low, and checks that the ERROR beat and
the three records behind it are each taken within 8 core cycles. The ERROR
response must arrive once ``out_ready`` rises. This check assumes that the
response queue has room for an ERROR beside the held FLUSH_DONE.

These survivors remain, and are open weaknesses of the bench:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Survivor
     - Why no run catches it
   * - ``agg_bank.sv``: ``~bcast_valid`` stuck at 1 in ``idle``
     - the ingress barrier also waits for its own broadcast register, so the
       term is covered twice
   * - ``agg_ingress.sv``: ``request_epoch[11]`` stuck at 0
     - needs 2,048 FLUSHes in one run
   * - ``agg_bank_pipe.sv``: bit 0 of the constant in ``free_credits > 1``
       inverted
     - the walker still gets its issue when records may spend the last
       credit, and the walk bound is not observable at the ports in that case
   * - ``agg_bank_pipe.sv``: ``init_index[6]`` inverted
     - the init walk visits the slots in another order and still clears
       every one

The first, second and fourth show no difference that a short run can reach.
The third was left unchecked. Emission credits run short only while
``out_ready`` is held low or throttled, and the walk bound does not count the
cycles in which a bank waits for room in its emission queue. The depths of
the emission queues and the crossing FIFO are not given at the ports, so the
bench cannot tell which cycles of a slow walk are excluded. With
``out_ready`` held high the credits do not run out.
