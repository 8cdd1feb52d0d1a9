..
   -----------------------------------------------------------------------------
   bench-05-ahead-model.rst : LANE_AHEAD model and round cases in rx_align bench
   -----------------------------------------------------------------------------

==============================================
Run bench-05: LANE_AHEAD model and round cases
==============================================

Two hand-made changes of the new round logic of rx_align survived the unit
bench of run bench-04: a round kept open when the search leaves SEARCH, and
rounds that a disabled lane's first payload word also opens. The bench
checked only which bits LANE_AHEAD may hold and when a case expects a bit,
so a bit set a metaframe early or late went unseen, and no case left SEARCH
with a round open.

The bench now predicts LANE_AHEAD at every edge from the register's rules
and fails a case at the first difference. Three cases were added at MFL
256. ``round_disabled`` clears the bit of a lane 70 words ahead while a
disabled lane writes its first payload word between rounds.
``round_restart`` and ``round_masked`` arrange the lanes by quad so that a
confirmed mask restarts the search inside a round, early in the round or
just before its last lanes. The design was not changed.
The changes were applied with ``sed`` to copies of the patched sources in
``build/``, and the bench was built on each copy with ``RX_ALIGN_TREE``.
First messages of the new checks::

   ERROR edge 502756 round_restart: LANE_AHEAD 007, the rules give 000
   ERROR edge 494082 round_disabled: LANE_AHEAD 000, the rules give 008
   ERROR edge 511033 round_masked: LANE_AHEAD 007, the rules give 000

The table below gives the cases that failed on each changed copy, before
as run bench-04 and the testbench document give them (22 cases) and after
on the new bench (25 cases). With the model alone, before the three cases
were added, the first two changes still passed every case.

====================================  ===================  =================================
Change of the release 1.1 rx_align    Before               After
====================================  ===================  =================================
Round kept open outside SEARCH        none                 ``round_restart``
Rounds opened by a disabled lane      none                 ``round_disabled``
Set term without ``searching``        none                 ``round_masked``
Set term without the candidates       none                 none
Set term tied to 0                    6 cases              9 cases
Rounds without expiry                 22 cases             25 cases
Expiry one edge late                  ``round_limit_516``  ``round_limit_516``
Rounds over the whole search set      3 cases              5 cases
====================================  ===================  =================================

The set term without ``searching`` had been taken for a change of no
effect, but the round register is still high in the first cycle after the
search leaves SEARCH. The set term without the candidates is still caught
by no case, because the lanes seen in a round are candidates whenever the
set term can act. A proof of this by the equivalence checker
(``tools/mutant_proof.sh``, run by hand on the copy with a budget of 600 s)
ended without an answer, having found no relation between the registers of
the two designs. The proof is not in ``make mutant-proofs``.

``make rx-align-bench-eco`` passes with 25 cases and took 28 s on four
cores, against 24 s before, with the run itself at 1.5 s.
``make crossing-bench-eco`` gave its usual result (PASS at 4.0 and 9.3 ns,
the listed miss at 1.1 ns). No case writes MFL within a case, so the
model's one-edge delay of the round limit after an MFL write is not
exercised. The top bench was not run.
