Coverage: the selector's flush wait
===================================

The top's sign-off configuration excluded the line text ``if (record_free) begin`` of
``sss_selector`` from coverage. The entry came with release 1.1 (commit eae5449) for the wait for
a free record register after a map with a site count of 0, which the collect state never meets.
The flush state's wait for the same register has the same text and was left out with it.
Release 3.0's RTL (commit 3b50023, change 10 of the specification) removed the collect state's
wait together with the no-pick-by-limit branch. From then on the text matched the flush wait
alone (``rtl/sss_selector.v`` line 286), which the benches reach, so the entry hid a live branch
behind a reason that no longer held. Commit e0b9c8f removes it.

Runs
----

Coverage needs only the sources, so no layout view and no ``-D`` entry was needed. With 4 cores
the top's runs took about 35 s and the tile's 18 s:

.. code-block:: text

   signoff run signoff/sss_top.toml --only coverage -j 4 --out build/cov/top_before -v   # at 143dea5
   signoff run signoff/sss_top.toml --only coverage -j 4 --out build/cov/top_after -v    # at e0b9c8f
   signoff run signoff/sss_tile.toml --only coverage -j 4 --out build/cov/tile -v        # at e0b9c8f

Before, with the entry:

.. code-block:: text

   PASS  coverage     6 of 6 items passed, 34 s
           pass exclude/sss_selector/if_(record_free)_begin: this exclusion matches 2 points
           pass lines: 100 % (at least 90), 602 of 602 covered
           pass branches: 100 % (at least 90), 299 of 299 covered

After, without it:

.. code-block:: text

   PASS  coverage     5 of 5 items passed, 33 s
           pass exclude/sss_tile_forward/even_least[8]_?_8'hFF: this exclusion matches 4 points
           pass exclude/sss_tile_forward/odd_least[8]_?_8'hFF: this exclusion matches 4 points
           pass lines: 100 % (at least 90), 606 of 606 covered
           pass branches: 100 % (at least 90), 301 of 301 covered
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release

``coverage/uncovered.txt`` is empty. The run's data files, annotated with ``verilator_coverage
--annotate-points`` over all thirteen runs, give the flush state's points:

.. code-block:: text

    000040         default: begin
   +000040  point: type=line comment=case hier=sss_tb.dut.u_selector
   ~000039           if (record_free) begin
   +000039  point: type=branch comment=if hier=sss_tb.dut.u_selector
   -000001  point: type=branch comment=else hier=sss_tb.dut.u_selector

The if arm is taken in ten of the thirteen runs. The else arm, the wait itself, is taken once, in
``backpressure``. That run holds ``site_ready`` low for 9,000 cycles from the last beat of its
first map, whose site count is 4. The selector then waits in the decide state for its fourth
pick, with the first three records in the output register, the record register and the held
pick. When ``site_ready`` rises, the first record leaves and the second moves to the output
register. In that cycle the fourth pick is decided and the third record enters the record
register, so the flush state finds the register full for one cycle (88,556 ns into the run),
until the output register empties. We found the cycle with a bound probe of the selector's
state, built in the build folder and not kept.

========================  ==================  ==================
Top, ``--only coverage``  Before (143dea5)    After (e0b9c8f)
========================  ==================  ==================
Exclusion texts           3 (10 points)       2 (8 points)
Lines                     602 of 602, 100%    606 of 606, 100%
Branches                  299 of 299, 100%    301 of 301, 100%
========================  ==================  ==================

The tile's configuration did not change. Its run gave 255 of 255 lines and 143 of 143 branches,
with the same forward-distance exclusion (4 points on each of its two lines).

The other entries
-----------------

We read each remaining exemption of both configurations against the RTL. None is stale, and none
was changed:

- Forward distance saturation (``sss_tile_forward``, both levels). Each text matches one line
  (96 and 97). With the edge ring masked, the forward distance of a map with no hazard peaks at
  192 (rows 71 and below, columns 71 and 72, rechecked on the model's mask), so the previous-row
  term stays at or below 196 and bit 8 is never set. Note that the exclusion takes all four
  points of each line, and three of them (both arms of ``mask ?`` and the unsaturated arm) are
  reached by the benches, for example 51,437, 18,355 and 18,355 times in ``workload``.
- Constant ``site_data`` bits (``[[allow]]``, top). The 24 names are exactly the bits that
  ``sss_record_output`` drives with 0: 7, 15, 27 to 31, 36 to 39 and 51 to 63. Bits 48 to 50 carry
  the cause code, and bit 35 left the list with commit bc15ce8.
- Scan ``[[inserted]]`` entries (both levels). The RTL ties ``scan_out`` to 0 at both levels and
  the tiles' ``scan_in`` to 0 in ``sss_top``, and in the RTL the tile's ``scan_in`` reaches no register. The
  flow runs ``scan_replace.tcl`` after the floorplan and ``scan_stitch.tcl`` after global
  placement at both levels.

Not run
-------

Only the coverage check and ``signoff lock`` (LOCK PASS, 27 files) were run. No case was added,
since the locked benches reach the branch. That reach rests on one cycle of ``backpressure``. If
a later change lost it, coverage would still pass at 300 of 301 branches and would list the line
in ``uncovered.txt``.

Case flush_wait
---------------

Since the locked benches hold the wait for one cycle, we added a case of the project's own,
``flush_wait`` (``model/gen_cases.py``), listed in the top's configuration as an
``[[extra_bench]]`` beside ``high_plateau``. Its configuration has site count 8, exclusion radius 1,
no fuel or divert cost and every safety entry at 100, and the model gives its flat map eight
picks. The expected records come from the model. ``site_ready`` stays high while the first five
records are taken and is low for 100 cycles from the offer of the sixth. The eighth pick is then
decided with the sixth record in the output register and the seventh in the selector's record
register, so the flush state waits with ``record_free`` low until ``site_ready`` rises.

The stimulus has no command that waits for a record count, so the case idles 2,417 cycles after
the last beat before ``ready_low``. That count follows the RTL's cadence with ``site_ready`` high
(first record 2,344 cycles after the last beat, then one every 15 cycles), read from a probe copy of
the bench built in the build folder and not kept. In that probe the fifth record was taken at edge
4471, ``site_ready`` was low when the sixth was offered at edge 4486, and the selector was in its
flush state from edge 4500 to 4585. The other cases regenerate byte for byte.

.. code-block:: text

   signoff run signoff/sss_top.toml --only lock,design,bench,coverage -j 4 --out build/cov_case -v   # at 6df17a3 with the case

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 54 s
   PASS  coverage     5 of 5 items passed, 56 s
           pass lines: 100 % (at least 90), 606 of 606 covered
           pass branches: 100 % (at least 90), 301 of 301 covered

The bench check runs the twelve locked runs. The extra benches run in the coverage check, where
``test=flush_wait`` gave ``records checked 8, maps timed 1`` and ``BENCH PASS``. Annotated over
all fourteen runs, the flush state's points are:

.. code-block:: text

    000126         default: begin
   +000126  point: type=line comment=case hier=sss_tb.dut.u_selector
    000086           if (record_free) begin
   +000040  point: type=branch comment=if hier=sss_tb.dut.u_selector
   +000086  point: type=branch comment=else hier=sss_tb.dut.u_selector

========================  ==================  ==================  ==================
Flush state points        Locked runs (12)    ``flush_wait``      All runs (14)
========================  ==================  ==================  ==================
Cycles in the state       40                  86                  126
If arm (record free)      39                  1                   40
Else arm (wait)           1                   85                  86
========================  ==================  ==================  ==================

``high_plateau`` never enters the flush state, since its maps give fewer than eight sites.

To see the case fail, we ran the coverage run's bench binary on a copy of the case files in the
build folder, with the seventh expected record moved from row 8 to row 9 (``0000000006646009``):

.. code-block:: text

   BENCH FAIL [36692000, edge 4587] record 6 of segment: got row 8 col 96 score 100 pick 6 last 0 no_site 0 error 0 adjusted 0 seq 0 cause 0 (0000000006646008), expected row 9 col 96 score 100 pick 6 last 0 no_site 0 error 0 adjusted 0 seq 0 cause 0 (0000000006646009)
   BENCH FAIL 1 errors

A copy of the selector whose flush state ignores ``record_free`` (``if (1'b1)``), built in the
build folder and not kept, fails ``flush_wait`` from edge 4589 on (``status_busy 0, expected 1``,
20 errors) and ``backpressure``, while ``workload`` and ``high_plateau`` pass on it.

The mutants check, the gate-level runs and the tile were not run. The tile's configuration lists
no extra bench.
