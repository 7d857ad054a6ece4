Release 1.6: ECO 2 and the derivative rebuilt
=============================================

Release 1.6 is ECO 2 on release 1.3's routed database for the four-lane
block (``hakea_ier_eco2``) and a new run of the derivative's flow with the
same RTL change (``hakea_ier_dual``); ``runs/eco2.rst`` gives the change and
its trials. This record gives the release runs. Every figure below comes from
commit 3696291.

Run F21
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
3696291 with an empty ``build/`` rebuilt release 1.2, ECO 1, ECO 2 and the
derivative from the RTL, built the hand-off views of the four levels, ran the
whole sign-off command on each and then the project's own checks. A CI dry
run shared the machine for its first 45 minutes.

It took 11,449 s (191 minutes). The four final DEFs match the committed
checksums (``tests/cases/release_1_3.sha256`` for release 1.2 and ECO 1,
``release_1_6.sha256`` and ``release_1_6_dual.sha256``), and ``--record``
wrote each level's figures to ``runs/signoff.csv``, with the first row of
``hakea_ier_eco2``. ``make`` ends with an error because the derivative is
not PASS::

    SIGNOFF PASS hakea_ier: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hakea_ier_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS hakea_ier_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN hakea_ier_dual (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    51 passed, 0 failed

The 51 own checks are 12 on release 1.2 and 13 on each of the other levels;
ECO 2 and the derivative now include the hop take targets. ECO 2's figures
match release 1.3's, power aside (0.1 mW more):

.. list-table::
   :header-rows: 1

   * - figure
     - ``hakea_ier_eco1``
     - ``hakea_ier_eco2``
     - ``hakea_ier_dual``
   * - setup / hold slack
     - +0.127 / +0.105 ns
     - +0.127 / +0.105 ns
     - +0.327 / +0.056 ns
   * - workload power
     - 94.1 mW
     - 94.2 mW
     - 51.2 mW
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - 24 of 30 / 20 of 20
   * - largest ``clk_core`` arrival, slow
     - 2.602 ns
     - 2.602 ns
     - 2.156 ns
   * - hold buffers
     - 1.165%
     - 1.165%
     - 1.067%

The derivative's six survivors are release 1.5's (7, 15, 17, 18, 20 and 27),
so its pending row stands with the bench of release 1.6. ECO 2's draw put no
mutant in the new logic.

Run F22
-------

``signoff run signoff/hakea_ier_dual.toml --release`` on F21's database took
1,272 s. The release bars allow nothing open, so ``mutants`` fails; every
other check passed, the record comparison against F21's row included::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL hakea_ier_dual (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Not run
-------

The kit's extra DRC rules on release 1.6's two GDS files (``make
full-drc``), which ran clean on release 1.5's layouts; density, which waits
for the top's fill.
