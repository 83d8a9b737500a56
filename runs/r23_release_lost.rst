r23: first release run of release 2.0, build lost before the hand-off
=====================================================================

Run r23 was the first release run of release 2.0. Commit fd56f3e, the candidate of run r22, was cloned into ``/work/rel20``, beside the project's lock, with ``build/`` linked to an empty folder under ``/var/cache``. There ``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` ran from 23:25:38 to 00:27:26 UTC and exited 0:

- the flow from synthesis to GDS, 23:25 to 00:14 UTC (placed database at 23:32, tree stage 23:40, global route 23:46, detailed route 23:58, routed timing ECO 00:10, GDS 00:14);
- the sign-off under the release bars and the own checks, which ended:

::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: sign-off command: SIGNOFF PASS
   signoff: loop-report: pass
   signoff: clock-report: pass
   signoff: scan-flush: pass
   signoff: xstate: pass
   signoff: PASS

Its tree-stage and final databases (``4_cts.odb``, ``5_3_fillcell.odb``, ``6_final.odb``) were equal byte for byte to those of run r22, built on the same machine at the same thread count, and the sign-off's figures equal r22's (power 54.953 mW, setup +0.084 ns, hold +0.134 ns, 59,427 cells, 770,494 um2, 2,259,556 um of wire, IR drop 0.109%). Its GDS had the size of r22's and differed in 1,904 bytes; the GDS format stores the time of writing in the header of every cell, and whether the two differ in anything else was not checked.

The script of the run then started ``make handoff`` and the record run (``make signoff SIGNOFF_ARGS=--record SIGNOFF_TAG=-record``) at the same second, each at 4 threads. Both began with the flow's own check of every stage's inputs. Each check writes the stage's input hash to a file, compares it with the stage's stamp and then renames it to the stamp, and the two makes did this on the same files at once. The hand-off's make found the synthesis changed (``yosys: inputs changed, removing results from yosys on``), removed every result of the flow and began to synthesize again, and both makes then failed. No hand-off view and no record were written, so the run cannot stand as the release run.

Since commit 8928089 each make of the flow from the project's Makefile, and ``make handoff``, takes a lock on the build folder first (``flock build/.flow.lock``), so that a second make waits for the first. Two makes of the final stage started at once on r22's build then both ended with that build intact. The release run was made again as run r24, with the hand-off and the record run after the sign-off, one at a time.
