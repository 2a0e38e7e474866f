The replay_search test and sign-off's bench checks on it
========================================================

This record holds the runs that judged the testbench of commit 81735eb, which
adds ``+test=replay_search`` after log_overflow in the run with seed 5
(design review, row F1). The RTL, constraints and layout are those of
release 1.1.

What was run
------------

- ``signoff run signoff/oregano_fdb.toml --only lock,design,bench,coverage,mutants
  -j 12`` on the sources of commit 81735eb (what CI runs on the top), sign-off
  version 1.6d, 10 min 10 s.
- ``make -j 2 THREADS=8 oregano_fdb-gds`` into an empty build folder: the
  final DEFs have the checksums of the release 1.1 run, ``d84253a7...``
  (partition) and ``f4683b12...`` (top).
- ``signoff run signoff/oregano_fdb.toml --only gatesim -j 12`` on that build:
  every run on the synthesized and the final netlist, each from three random
  starts and from all ones, 4 min 24 s.
- The bench as sign-off builds it, run by hand on a scratch copy of the RTL
  with the one-line change of row F1, for the chained run with seed 5 and
  for replay_search alone with seeds 1 to 7. No other mutant was simulated
  by hand.

Verdicts
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 107 s
    PASS  coverage     4 of 4 items passed, 115 s
    PASS  mutants      2 of 2 items passed, 608 s
    PASS  gatesim      24 of 24 items passed, 261 s

Lines 99.47% and branches 98.41% reached; mutants caught 26 of 30 drawn and
16 of 20 in control logic. The survivors are the eight of earlier runs (2, 7,
19, 22, 90, 94, 106, 107), and mutant 99 is set aside by the check's rule as
before (design review, Mutation survivors).

The chained run, from its log at the bench check::

    RUN log_overflow records 2313, REPLAY records 160, LOG_STATUS 00000000
    RUN replay_search first delete bank 3 bucket 152 (word 57), second bank 3 bucket 141 (word 56)
    RUN replay_search REPLAY records: 16 of the first bucket, 16 of the second, 0 of others
    RUN replay_search 10 learns dropped, 2 logged
    RUN done at 173.311 us: src 13912 requests 13912 results, dst 2433 requests 2433 results, 4793 records, 194 commands
    BENCH PASS

It takes 5.0 s of the bench's 10.4 s of runs, and 24 to 31 s at gate level.
The gate-level runs print the same replay_search lines and pass from every
start.

With the change of row F1
-------------------------

The chained run with seed 5 fails with 13 errors: in 4 of the 10 rounds with
a dropped learn the host never receives the station, and the REPLAY that
arrives names the bucket of the REPLAY before it, for example round 3, whose
REPLAY names the bucket that round 2 replayed::

    round 3: the learn of 27920690f071b7c was neither logged nor replayed
    round 3: REPLAY of bank 3 bucket 141, where no change was dropped

Alone, replay_search fails in 9, 3, 6, 5, 5, 4 and 4 rounds with seeds 1 to 7.
Part 1 of the test alone passed with the change, since its second request
met the first bucket's REPLAY still pending and was dropped as a duplicate.
