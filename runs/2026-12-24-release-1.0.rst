=======================================
Run record: release 1.0, commit 0412d58
=======================================

1. Summary
----------

Release 1.0 is commit 0412d58. It holds the design and flow of commit
68995ee, at which run input-gate built the block from a clean checkout with
an empty build folder, together with that run's ``runs/signoff.csv`` and an
empty ``signoff/pending``. No file that a build stage reads changed between
the two commits.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of 0412d58, started at 22:30 UTC on a copy of run input-gate's build
folder (its sign-off and own-check output left out). ``make`` found every
stage's inputs unchanged by content and rebuilt nothing, so the views keep the
header of commit 68995ee, where they were made. signoff then ran with the
release bars, seven jobs, and the own checks followed on the final layout.

2. Sign-off
-----------

::

    SIGNOFF PASS timc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check, which a ``--record`` run leaves out, passed here: all 25
figures of ``runs/signoff.csv`` were measured again and equal the recorded
ones. Every other figure of the report equals run input-gate's but the
bench's own simulation time (19.2 s against 17.8 s). The report marks the
release bars as met (``"release": true``) with no check left out.

3. Own checks
-------------

Every own check passed on the final layout: SCAN PASS (8 chains, 5,952
flops), XCHECK PASS, ``check_floorplan: clean``, CHECK VIEWS PASS (1,389 LEF
figures and 932 timing figures at each corner, 0 misses; every view made from
``build/timc`` at commit 68995ee), VT PASS, GATING PASS and POWER PASS.
``make signoff`` ended with exit status 0 after 3,646 s.

4. Against the README
---------------------

Every figure of the README's results table that sign-off measures (setup and
hold at SS, TT and FF in both modes, port skew, clock slew, bench latency,
throughput and block time, cells, outline, IR drop, power, DRC, coverage and
mutants) is the same in the release run as in run input-gate, from which the
table was written. The power ratios are also the same: idle 12.9%
of full load at SS and 9.3% at TT, partial load 72.5% and 71.1%.

5. Not done
-----------

The release run did not rebuild the block from synthesis: the rebuild from
an empty build folder is run input-gate, at commit 68995ee, and the release
run rests on its build folder. A release run from an empty build folder at
0412d58 would take about four hours on eight threads, which this run did not
spend.
