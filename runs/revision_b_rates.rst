Revision B: throughput with steps back to back
==============================================

The Timing section of the revision B page gives three rates that had no run
behind them: 240 four-atom clusters per 1,000 cycles at two to four
iterations, 250 at five, and a workload cluster every 17.2 cycles from a
two-lane slice. We measured them on revision B's RTL of commit 8167bed in the
top-level testbench. The one-lane figures hold over a long run. The two-lane
figure depends on how many steps are counted, and the lanes do not run dry
at every step boundary, only at every second one.

Scenario
--------

Every run is the workload run with another iteration cap. The node holds 512
methyl groups (four atoms, three bonds), 128 a slice, descriptor ``i`` on
entries ``4i`` to ``4i+3``, from the workload's seed. ``TOL`` is 0 and ``CAP``
is 2 to 6, so every cluster runs exactly to the cap. The status counters
show 12,288 clusters retired in each run, all of them at the cap, and the
bench compares those reads with the model. ``INV_DT`` is 500.5. Each run
sends 24 steps back to back on ``int_in_``, which is as many as the bench's
result memory holds (2,048 results a step), and every result and field is
checked against the model. All 10 runs end in BENCH PASS.

One lane is revision B as built. For two lanes the fragment copies revision
B's RTL and changes the default of ``LANES`` in ``cab_slice`` to 2, since the
top sets no parameter of its slices. No committed RTL or bench changes.

How we counted
--------------

The figures come from the bench's own throughput operation, which the
generator adds for each window. A window of steps ``a`` to ``b`` runs from the
first result of step ``a`` to the first result of step ``b + 1``, where a
result belongs to the step of its expected word, and it counts the clusters
whose last atom's result belongs to steps ``a`` to ``b``. Step 1 (fill) and
the last step (drain) are never counted. We give three windows:

* steps 2 to 4, the workload run's own window (it sends 5 steps),
* steps 2 to 11 of 12,
* steps 2 to 23 of 24, the longest the bench allows.

The node's rate is clusters times 1,000 over the span, with one decimal
(the bench's ``FIGURE`` line truncates it to an integer). A slice's interval
is the span over a quarter of the clusters, since the four slices hold the
same number. Every window's span was checked to equal the sum of its single
steps.

A probe module wraps the unchanged bench and prints stretches of 8 cycles or
more in which a lane is empty (``engine_busy`` low, no slot group holds a
cluster and none is staged for it) or a slice's scatter hands on no
result. Its step timeline counts beats and results by position, which can
differ from the bench's count by a cluster at a boundary, so it only locates
the stretches.

Commands, from the repository root (about a minute each)::

   make -f Makefile -f tests/rates/rates.mk revb-rates
   make -f Makefile -f tests/rates/rates.mk revb-rates RATES=build/rates12 RATES_STEPS=12

The fragment builds the probe and bench in two states, runs every cap on
both lane counts, and writes ``build/rates/summary.txt``. It fails when a run
has no BENCH PASS or lacks a figure. The 12-step runs read the same as the
24-step runs in the windows that both have. We ran the same 10 cases again in the
four-state simulator (the fragment's file lists with ``SIM_RUN_LIST`` from
the tools include), and every figure and probe line was identical.

Results
-------

Node rate in clusters per 1,000 cycles, and the cycles per cluster in one
slice:

.. list-table::
   :header-rows: 1

   * - lanes, cap
     - steps 2 to 4
     - steps 2 to 11
     - steps 2 to 23
     - spans of single steps (cycles)
   * - 1, 2
     - 244.4 (16.36)
     - 240.8 (16.61)
     - 240.8 (16.61)
     - 2,032 and 2,220 in turn
   * - 1, 3
     - 244.0 (16.40)
     - 240.2 (16.66)
     - 240.2 (16.66)
     - 2,032 and 2,232
   * - 1, 4
     - 243.5 (16.43)
     - 239.5 (16.70)
     - 239.5 (16.70)
     - 2,032 and 2,244
   * - 1, 5
     - 250.0 (16.00)
     - 250.0 (16.00)
     - 250.0 (16.00)
     - 2,048
   * - 1, 6
     - 222.2 (18.00)
     - 222.2 (18.00)
     - 222.2 (18.00)
     - 2,304
   * - 2, 6
     - 239.7 (16.68)
     - 233.2 (17.15)
     - 234.8 (17.04)
     - 2,016 and 2,375 in turn, once 2,048
   * - 2, 2 to 5
     - 240.2 to 245.3
     - 233.8 to 241.2
     - 235.4 to 241.2
     - mostly two spans in turn

Some lines of the logs (one lane at cap 2, two lanes at cap 6)::

   steady state: 1536 clusters in 6284 cycles (steps 2 to 4)
   steady state: 11264 clusters in 46772 cycles (steps 2 to 23)
   steady state: 512 clusters in 2032 cycles (steps 2 to 2)
   steady state: 512 clusters in 2220 cycles (steps 3 to 3)
   probe: slice 0 lane 0 empty from cycle 9907 for 27 cycles
   probe: slice 0 results idle from cycle 9923 for 43 cycles
   probe: slice 0 lane 0 empty from cycle 9961 for 108 cycles
   probe: slice 0 results idle from cycle 9976 for 125 cycles

   steady state: 1536 clusters in 6407 cycles (steps 2 to 4)
   steady state: 11264 clusters in 47974 cycles (steps 2 to 23)

With one lane at caps 2 to 4, the steps alternate. Steps 2, 4, 6 and so on
lose nothing. At the start of steps 3, 5, 7 and so on, every lane of every
slice is empty in two stretches, 135 cycles in all at cap 2 (27 and 108),
123 at cap 3 and 119 at cap 4, spread over 160 to 170 cycles. The slice's
results stop for 168, 180 and 192 cycles there. Averaged over two steps, a
step takes 78 to 90 cycles more than 128 services of 16 cycles. The beats
show why the loss falls on every second boundary. The beats of step 3 take
2,813 cycles to go in (cycles 7,670 to 10,482 at cap 2), and those of step 4
only 1,438, so step 4's loads are all in place before its clusters are
needed. A by-hand trace of ``int_in_`` at cap 2 showed the 31st beat of step 3
waiting from cycle 7,783 to 9,939, while the lanes finished step 2, and then
a burst of beats. This agrees with in-order loads that
wait for their entries, but we did not trace which wait holds that beat.

At caps 5 and 6 no lane runs dry once step 2 has begun, and every step takes
exactly 2,048 or 2,304 cycles. At caps 2 to 4 the workload's window of
steps 2 to 4 holds one lossy step and two clean ones, and reads 243 to 244,
while any even number of steps reads 240.

With two lanes at cap 6 the steps also alternate, but the pattern slips once
in 22 steps (step 18 takes 2,048 cycles), so the figure moves with the
window, from 16.68 cycles over steps 2 to 4 to 17.15 over 2 to 11 and 17.04
over 2 to 23. Scatter still serves at most one four-atom cluster every 16
cycles, and the emptier lane of a slice is empty for 114 cycles a step on
average. Two lanes at caps 2 to 5 read 235.4 to 241.2 over steps 2 to 23,
against 239.5 to 250.0 with one lane. As a check of the two-lane copy, we
made the same change in revision A's RTL by hand and ran revision A's bench
on its own workload case. It read 444 (1,536 clusters in 3,456 cycles, 9.00
cycles a slice), the figure of the lane count record.

Stated and measured
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - stated
     - measured
   * - node, one lane, caps 2 to 4 (clusters per 1,000 cycles)
     - 240
     - 240.8, 240.2 and 239.5 over steps 2 to 23, 244.4, 244.0 and 243.5
       over steps 2 to 4
   * - node, one lane, cap 5
     - 250
     - 250.0 in every window
   * - lanes dry at a step boundary
     - about 190 cycles at each boundary
     - 119 to 135 cycles at every second boundary, results stopped for 168
       to 192 cycles there, nothing at the others
   * - two-lane slice, cap 6 (cycles per cluster)
     - 17.2
     - 17.04 over steps 2 to 23, 17.15 over steps 2 to 11, 16.68 over
       steps 2 to 4

Not checked
-----------

Only the workload's seed and positions were run, at the bench's clock
period. We did not find out what holds the load stream at every second
boundary, nor why the two-lane pattern slips. A two-lane revision B slice was
simulated only. It was not synthesized, and it would not fit a sign-off run
of one level on this machine.
