Run rtl-15: the bench at LANES 16
=================================

The package sets ``LANES`` to 8, and every bench run, the coverage and the mutant draw of ``make function`` run at 8. Code that only ``LANES`` 16 elaborates was reached by no test in CI. A one-line fault there passed every test: in the single-beat branch ``g_single`` of ``imd_xq`` (one beat per 4x4 block), the line ``wait_beat = row_beat;`` replaced by an empty statement, so that the column pass and the quantizer no longer take the row stage's beat.

What was added
--------------

* ``make lanes16-bench``: the tree without ``build/``, ``.git`` and ``runs/`` is copied to ``build/lanes16``, the package's ``LANES`` line is set to 16 (the target fails when the line is not found), and ``signoff run signoff/imd_engine.toml --only design,bench`` runs the twelve bench runs there. The cases are the same as at 8.
* ``tb/faults/xq_wait_beat.patch``: the fault above.
* ``make lanes16-fault``: the same bench on each patch in ``tb/faults``, each in a copy of its own; ``tb/check_bench_fails.py`` passes only where every run was built and run and at least one failed, by ``BENCH FAIL`` or, with ``--assertions``, by an RTL assertion. The check was the respin's ``eco/check_base_rtl.py``; it now takes ``--label`` and ``--assertions``, and ``make eco-base-bench`` calls it without ``--assertions``, as before.
* ``make ci`` runs both targets after ``make function``, beside the flow.

No RTL changed. The RTL, the bench and the cases are those of d282cb4.

Results
-------

Verilator 5.046 through the sign-off's bench group (signoff 1.6d), 4 jobs:

===============================================  ==========================================================================
Run                                              Result
===============================================  ==========================================================================
``make lanes16-bench``                           design 14 of 14, bench 16 of 16 items; ``bench_pair_cycles`` 2,832,
                                                 ``bench_busy_reads`` 78,896 over 80 single pairs; 31 s in all
``make lanes16-fault`` (``xq_wait_beat``)        PASS, 11 of 12 runs fail: each stops on ``chain_latency_4x4`` in
                                                 ``imd_seq`` (the 4x4 reconstruction chain's latency assertion), in
                                                 ``workload`` at 11,055 ns. ``apb_regs``, which streams no pair, passes.
The same fault, built without assertions         ``workload`` and ``rows``: BENCH FAIL at 506,138.8 ns, the watchdog sees
                                                 no stream word move for 40,218 cycles with 0 of 10 and 0 of 48 pairs
                                                 checked
``make lanes16-fault`` on a patch that only      FAIL: every run passes, so the bench does not see the change (the
adds a comment to the same line                  check's bad input)
``make eco-base-bench ECO="1 2"``                PASS, 11 of 12 runs fail on the base RTL as they must (the renamed check
                                                 in its old use)
``make eco-rtl ECO="1 2"``                       both patches apply with no fuzz after the bench documentation's new section
===============================================  ==========================================================================

The build without assertions was made by hand from the sign-off's own Verilator command for the fault's copy (``build.log.cmd`` of its bench group) with ``--no-assert`` added and another object folder, and its binary was run with the plusargs of the sign-off's run commands. That command is not committed. It shows that the fault reaches the ports as a stall of both output streams, and not only as an RTL assertion.

``.ci/run`` on a clean clone of f2ad640 with an empty HOME passed in 1,540 s, with both targets in it: the ``LANES`` 16 bench group took 34 s, and ``make lanes16-fault`` passed with 11 of 12 runs failing.

Where the beat with the wrong fields first makes a difference inside ``imd_xq`` was not traced. With ``wait_beat`` never assigned, every beat leaves the column pass with the same fields (kind, slot, context and QP), whatever beat it carries.

Not covered
-----------

Coverage and the mutant draw are measured at ``LANES`` 8 only, so how much of the code that only ``LANES`` 16 elaborates the twelve runs reach is not measured. The gate-level simulation, synthesis and layout are at ``LANES`` 8 only, as the design is built.
