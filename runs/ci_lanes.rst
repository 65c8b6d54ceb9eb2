CI in three lanes
=================

The CI run took 33 to 36 minutes against an aim of 20. Each stage was timed
once in a clean clone of ``55f2a93``, one after another, on a machine that
other jobs loaded to an average of 8 to 13 from about ten minutes in.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Cores used on average
   * - model tests
     - 1
     - 1
   * - bench, coverage and mutants (``-j 4``)
     - 1,491 (mutants 1,488)
     - 3.3
   * - synthesis to placement, placement checks
     - 127
     - 3.0
   * - layout check and layout tests
     - 11
     - 1
   * - equivalence
     - 74
     - 2.4
   * - early sign-off (all cores)
     - 289
     - 3.1
   * - total
     - 1,997
     -

The mutants are the long pole, and everything else takes under 9 minutes.
``make ci`` now runs the bench checks with 7 jobs beside the flow with 8
threads, and after placement the layout checks and equivalence (4 threads)
beside the early sign-off (4 jobs), so that the lanes never hold more than 15
threads. Inside a lane the stages run one at a time, and a failing stage fails
the target while the other lanes finish.

.. list-table::
   :header-rows: 1

   * - Dry run of ``.ci/run``, clean clone, empty HOME
     - Before
     - After, ``d4a4695``
     - After, ``3c3448c``
   * - load average during the run
     - 1.5 to 13
     - 6.9 to 13.7
     - 5.8 to 17
   * - bench lane (mutants)
     - 1,491 s (1,488 s)
     - 1,041 s (1,034 s)
     - 1,129 s (1,119 s)
   * - flow lane
     - 127 s
     - 150 s
     - 259 s
   * - total
     - 33.3 min
     - 17.4 min
     - 18.9 min

Both dry runs after the change passed. A run with the bench, equivalence and
early stages broken at once failed with all three reported, and one with a
failing synthesis failed with the bench lane still run. No timing was taken
on an idle machine, and the lock check was not applicable in these clones
because they have no lock folder beside them, so real CI adds its few seconds.
