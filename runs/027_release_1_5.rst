=============================================================================
Run 027: release 1.5, full-rate latency and the throughput of the home pairs
=============================================================================

Release 1.4 left three faults. At the full notice rate of one IM (every port one notice per cell time, all in one
phase) the eight decrements of each match took the RMW port from phase 14 to phase 5, and a notice sampled in
phases 6 to 8 was granted 38 to 40 edges after it, against the 37 of requirement 2 (design review row B5). The home
pairs left the grant and accept pointers where they were, which cost about half a grant per cell time on the
uniform and rotating loads (row B6). And the larger dispatchers start the fixed outline at 50.17% utilization against
47%, with one register of the 1 GHz grade 25.1 um from its spare module (row B7). This run mends the first two in
the RTL, adds checks for both to the bench, and builds the three configurations again from one clean checkout.

The changes
===========

=========  ============================================================  ============================================
commit     change                                                        reason
=========  ============================================================  ============================================
3e68cfb    intake: arrivals go ahead of the decrements in phases 14,     B5: full-rate notices sampled in phases 6
           15 and 0                                                      to 8 waited 40, 39 and 38 edges
3e68cfb    dispatcher: every first-iteration accept moves the grant      B6: uniform 61.84 to 61.99 and rotating
           and accept pointers, a home pair too; STARVE_LIMIT 2          62.09 to 62.23 grants per cell time
=========  ============================================================  ============================================

The decrements now go first only from phase 1, so they finish by phase 8 and are written by the edge ending phase 10,
three cycles before the class select (six before). The pointer rule is the first form of release 1.4's home pairs.
With STARVE_LIMIT at 1 that form never served port 2 in the study's case (f) (row E3), and also left case (g)
unserved. With the guard starting after two refused cell times both are served, within 11 and 7 cell times. We
screened the rule on the reference model before the RTL.

On the model (model/study.txt, eight sets of random port phases, 2,400 cell times after 600):

==================  =====================  =====================  =====================
pointers            uniform 100%           rotating               full-rate latency
==================  =====================  =====================  =====================
release 1.5         62.82 to 62.88         63.32 to 64.00         37 edges
release 1.4         61.84 to 61.99         62.09 to 62.23         40 edges
release 1.3         62.12 to 62.80         62.51 to 63.48         62 edges
==================  =====================  =====================  =====================

Eight-port groups stay at 32 edges from reset and after traffic. On the sparse-open-links table the new rule does
worse than release 1.4's: 18 of 300 loads have a pair waiting 190 cell times or more (10 with release 1.4's rules,
33 with release 1.3's).

The bench
=========

The latency run now sends every port of one IM at the full notice rate for ten cell times in each of the 16 arrival
phases and fails when any notice waits more than 37 edges. The backlog run, after its full-backlog part and a core
reset, plays the uniform and rotating loads from empty for 3,000 cell times each, with every port in a random phase
of its own, and fails below 62.01 and 62.70 grants per cell time over cell times 600 to 2,999. Both checks were run
on release 1.4's RTL with vectors from release 1.4's model first, and failed::

   MISMATCH ... 54 notices, 54 at the full rate, waited more than 37 edges (the slowest 40, phase 6)
   FIGURE uniform_grants_per_cell_time 61.960   (below 62.01)
   FIGURE rotating_grants_per_cell_time 62.191  (below 62.70)

On release 1.5 the bench passes 16 of 16 items, with uncontended latency 37 edges (phase 9, no margin), uniform
62.805 and rotating 63.686 grants per cell time, and the full-backlog figure 64.000. The twelve runs take 32 s of
simulation together against the 40 s declared for the bench.
