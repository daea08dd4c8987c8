Bench, mutants and coverage
===========================

``signoff run signoff/clos_sch.toml --only lock,design,bench,mutants`` and ``--only coverage``, commits 37bb740 to
387d25e.

The first mutant run (commit 37bb740, eleven runs) caught 26 of 30 mutants over all modules and 18 of 20 in control
logic, which passes the bars, and left six survivors. The bench then got two more tests, and the second run caught 27
of 30 and 19 of 20. Coverage went from 98.4% of lines and 95.8% of branches to 99.6% and 98.2%.

=====  ==========================================================  ==================================================
no.    mutant                                                      answer
=====  ==========================================================  ==================================================
13     reset_sync: the test-mode bypass inverted                   caught: ring_reset now runs a short part with
                                                                   test_mode = 1 and checks that each reset pin acts
                                                                   directly
104    notice_intake: a READ event rewrites the bitmaps            caught: the ring run reads all 512 empty counter
                                                                   words, and a phantom cell fails the grant check
19     im_dispatcher: bit 5 of the part-select offset inverted     survives: the index becomes negative and Verilator
                                                                   drops the top bit, so the same field is read; no
                                                                   test in this simulator can see it
7      ring_core_side: skip_access stuck at 1                      survives: with legal resets the core answers an
                                                                   access within 6 core cycles, before the next ring
                                                                   edge; a stress bench of 12,000 random reset
                                                                   episodes never reached the condition. It is
                                                                   reachable only through the reset-overlap fault below
6      ring_port: '~in_flight' stuck at 1 in the refresh start     survives, for the same reason as 7
101    ring_port: the core's ring reset copy stuck at 0            survives: it changes only a request sampled at the
                                                                   second ring edge after ring_rst_n falls, and the
                                                                   interface specification allows either outcome there
=====  ==========================================================  ==================================================

While testing the survivors the bench found a real fault. A core reset of 40 ns with a ring reset falling 5 ns before
its end (both within their minimum widths) leaves the ring side with cleared request toggles and the core side with
its answer toggles kept. The core then replays the held request on its register bus; an enable write is answered by
nobody, so every later counter read and enable write gets the error flag and ``notice_ready`` can stay low. The bench's
``reset_overlap`` sequence steps the overlap from 1 to 24 ns and fails at 5 ns on commit 387d25e.

The fix (commit dd18517) clears both request toggles on every ring reset, and the core side answers a toggle change at
once with the error flag, touching nothing, while it sees either reset and for 8 cycles after its own. The overlap
sequence now runs at the end of the ring_reset run (twelve runs are the most the bench may have) and passes. A random
reset stress bench outside the repository, which reads ring_node internals, ran 27,000 episodes of single and paired
resets at random offsets with synchronizers that randomly add a cycle, and found no replayed access, hang, or mixed
enable copy. The mutant run on that commit caught 27 of 30 and 19 of 20, with 4 (ring_core_side: load_enables inverted) new in the
draw. The ring_reset run then got two more steps: a core reset inside a long ring reset, after which notice_ready must
stay 0 until the ring reset has ended and the refresh has run (the mutant raised it 139 cycles early), and counter reads
cut by a ring reset of minimum length. The last run caught 28 of 30 and 19 of 20; the twelve runs take 22.9 s.

Mutant 7 still survives. It matters only when a refresh is wanted while a transfer is in flight and the node is
otherwise idle. Under the reset rules of the interface specification that state does not arise at 900 MHz: a ring reset
clears both request toggles and lasts three ring cycles, long enough for every answer to come back, and after a core
reset the refresh ends about 85 ns after the release, after the sweep. A probe outside the repository saw the state in
none of 4,875 refresh starts at 1.111 ns (once at a 1.8 ns period), and even then only whether a request just after a
reset gets the error flag would differ, which the specification leaves free.

Still not covered: the grant counter's saturation (about 1,024 full cell times) and the saturation-event counter
staying at 0xFFFF (about 80,000 cycles), both too long for the 40 s budget; the same saturating logic is checked on the
drop counter.

Release 1.3
===========

The RTL changes of release 1.3 (occupancy reads that wait for a free cycle or snoop their word, and enable reads that
see a written word only once the core has taken it) drew new mutants. The recorded sign-off runs of runs/025 caught 90%
of all and 95% of control mutants, with survivor 24 new: the snoop's class select of IM 5 inverted
(``rtl/notice_intake.sv``, ``int'(read_class) == c`` in ``snoop_count``). The ring run read only IM 3's counters at
the full notice rate, and all its traffic was class 0, so a snoop of the wrong class went unseen in the other IMs.
The run now gives the odd ports of every IM but IM 3 five class-1 cells before the class-0 backlog and, during the
full load, reads class 0 and class 1 of an even and an odd port in every IM, with class 1 compared exactly and one
read of a word without traffic that must get the error flag. With the class select inverted in IM 5 alone, exactly
those four reads fail::

    full-load read of port 42, OM 2, class 1 returned 25 (scoreboard 0)
    full-load read of port 43, OM 3, class 1 returned 25 (scoreboard 5)

The mutants group (``--only mutants``, commit ed322c1) then leaves the three known survivors, 7, 19 and 101 in this
release's numbering, which are the refresh start, the dispatcher's part-select and the ring reset copy above.


Release 1.4
===========

The dispatcher's home pairs (commits 1b53cb3 and 0e0a6e8) change most exact-comparison vectors, which were
regenerated from the model. Two bench runs got new parts, each shown to fail on the fault it is for, with the fault
put into a scratch copy of the model only:

- The latency run measures eight-port groups after traffic in every IM and arrival phase, besides those from reset.
  Under release 1.3's pointer rules its check stops with ``latency: the slowest group waits 52 edges, not 32``.
- The starvation run has a part (c) with only LO(5, 3) and LO(5, 6) open and five ports on link 5 of IMs 0 and 7
  (case (f) of the pointer study). With the first form of the home pairs, whose matches moved the pointers past the
  home port, its check stops with ``starvation: port 2 waits 99 cell times for OM 3 in part (c), more than 12``. The
  model now gives 9 cell times at most.

``signoff run signoff/clos_sch.toml --only lock,design,bench,coverage,mutants -j 4`` on commit 0e0a6e8 passed with
16 of 16 bench items, 99.6% of lines and 98.4% of branches covered, and 28 of 30 mutants (93.3%) and 19 of 20 control
mutants (95%) caught. The same groups on the commit that adds part (c), and on 32bca96, which puts the rotation on
a gated clock, gave the same figures. The survivors are the
three known ones, numbered 7, 20 and 101 in this release's draw: the refresh start, the dispatcher's part-select
and the ring reset copy.


Release 1.7
===========

The starvation guard's new rule (commit f986556) changes most exact-comparison vectors, which were regenerated
from the model. The starvation run got the three loads of ports that share LO(0, 0) (commit bb1840b), which fail on
release 1.6's RTL::

    starvation_share_five: IM 0 ports' grants differ by 64 (port 1 126, port 3 62), limit 2
    starvation_share_all: port 44 goes 112 cell times without a grant, limit 72 (46 of 64 ports over)

The mutant run in the frozen design's recorded sign-off (runs/031) caught 28 of 30 and 18 of 20, with a new
survivor, 110 (control): ``'!starving[h]' stuck at 1`` in ``g_slice[6].u_disp.starve_count``. The mutated netlist
shows that it acts on port 0 of IM 6 alone, whose counter then wraps from 3 to 0. Every starvation load of the bench
had its busy ports in IM 0, and a sparse-link load moved to IM 6 with no pair at port 48 (load 55, commit 74df74c)
did not reach it either. On the model with that counter wrapping, sparse-link load 51 moved six IMs on differs from
the fault-free model at cell time 10, and the starvation run now plays it (commit be41a93). ``signoff run
signoff/clos_sch.toml --only lock,design,bench,mutants -j 3`` on be41a93 passed with 16 of 16 bench items and 28 of
30 and 19 of 20 mutants caught, mutant 110 by the starvation run. The survivors are the three known ones, 7, 21 and
101 in this draw: the refresh start, the dispatcher's part-select and the ring reset copy.
