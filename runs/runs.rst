Runs
====

Each row is a flow run that decided something. Slack is setup at ss in ns: with placement parasitics and ideal
clocks (``make placed-timing``) up to run E, and from sign-off's extraction with the built trees for runs F and L. Hold
is the worst at ff once the trees exist; overflow and DRC are given once the stages that produce them have run.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 10 10 10 8 8 14 8

   * - Run
     - Stage reached
     - WNS clk_core
     - WNS clk_tx
     - TNS
     - Hold
     - Overflow
     - DRC
     - Core area (um2)
     - Record
   * - C
     - detailed placement
     - -11.08
     - -6.61
     - -5,936
     - not read
     - not run
     - not run
     - 2,471 x 1,765
     - r01
   * - D
     - global placement
     - -2.03
     - +2.86
     - -604.8
     - +0.054
     - not run
     - not run
     - 2,471 x 1,765
     - r01
   * - E
     - detailed placement
     - +0.78
     - +3.29
     - 0
     - not read
     - not run
     - not run
     - 2,471 x 1,765
     - r02
   * - F
     - GDS
     - +0.49
     - +2.67
     - 0
     - +0.008
     - 0
     - 0 router markers, 1 antenna net
     - 2,471 x 1,765
     - r04, r05
   * - G
     - detailed placement
     - -1.44
     - -1.10
     - -36.75
     - not read
     - not run
     - not run
     - 2,414 x 1,724
     - r03
   * - H
     - detailed placement
     - -0.75
     - +4.16
     - -24.25
     - not read
     - not run
     - not run
     - 2,412 x 1,724
     - r03
   * - I
     - detailed placement
     - -0.52
     - +5.72
     - -2.28
     - not read
     - not run
     - not run
     - 2,454 x 1,754
     - r03
   * - J
     - detailed placement
     - -0.66
     - +3.74
     - -12.25
     - not read
     - not run
     - not run
     - 2,407 x 1,722
     - r03
   * - K
     - detailed placement
     - -0.56
     - +3.72
     - -9.09
     - not read
     - not run
     - not run
     - 2,407 x 1,722
     - r03
   * - L
     - GDS
     - +0.25
     - +3.45
     - 0
     - +0.009
     - 0
     - 0 router markers, 0 antenna nets
     - 2,407 x 1,722
     - r03, r06
   * - M
     - GDS
     - +0.19
     - +3.03
     - 0
     - +0.036
     - 0
     - 0 router markers, 1 antenna net
     - 2,404 x 1,719
     - r07
   * - N
     - global routing (stopped)
     - -0.117 (estimate)
     - not read
     - -1.7
     - not read
     - 0
     - not run
     - 2,404 x 1,719
     - r09
   * - O
     - GDS
     - +0.097
     - +2.694
     - 0
     - +0.012
     - 0
     - 0 router markers, 0 antenna nets
     - 2,404 x 1,719
     - r09
   * - O, ECO
     - ECO round
     - not read
     - not read
     - not read
     - not read
     - 0
     - 41 router markers
     - 2,404 x 1,719
     - r09
   * - P
     - GDS, clean checkout of b081bbf
     - +0.065
     - not read
     - 0
     - +0.019
     - 0
     - 0 router markers, 0 antenna nets
     - 2,404 x 1,719
     - r10
   * - P, ECO
     - ECO round on P's router database
     - passed (``--only``)
     - passed
     - 0
     - passed
     - 0
     - 0 router markers, 0 antenna nets
     - 2,404 x 1,719
     - r10
   * - Q
     - global routing
     - not read
     - not read
     - -0.07 (estimate)
     - 0
     - 0
     - not run
     - 2,404 x 1,719
     - r10
   * - R
     - GDS, ECO round, sign-off
     - +0.185
     - +2.760
     - 0
     - +0.046
     - 0
     - 0 router markers, 0 antenna nets
     - 2,404 x 1,719
     - r10
   * - S
     - GDS, ECO round, sign-off
     - +0.124
     - +2.731
     - 0
     - +0.063
     - 0
     - 0 router markers, 0 antenna nets
     - 2,404 x 1,719
     - r10
   * - T
     - clock round on run S's routed database, ECO round, GDS, sign-off's timing and layout groups
     - +0.124
     - +2.743
     - 0
     - +0.004
     - 0
     - 0 router markers, 0 antenna nets
     - 2,404 x 1,719
     - r11
   * - U
     - clean clone of 0dc7e6a to GDS, clock round, ECO round, sign-off
     - +0.124
     - +2.743
     - 0
     - +0.004
     - 0
     - 0 router markers, 0 antenna nets
     - 2,404 x 1,719
     - r11
   * - V
     - clean clone of 792c15b (release 1.1) to GDS, clock round, ECO round, sign-off, own scripts, views
     - +0.124
     - +2.743
     - 0
     - +0.004
     - 0
     - 0 router markers, 0 antenna nets
     - 2,404 x 1,719
     - r12
   * - W
     - functional ECO of the stop controller on run V's database, its sign-off, own scripts, views
     - +0.124
     - +2.743
     - 0
     - +0.004
     - 0
     - 0 router markers, 0 antenna nets
     - 2,404 x 1,719
     - r12
   * - X
     - clean clone of 8c38f59 (release 1.2) to GDS, clock round, ECO round, sign-off, own scripts, views
     - +0.117
     - +2.539
     - 0
     - +0.026
     - 0
     - 0 router markers, 0 antenna nets
     - 2,404 x 1,719
     - r13
   * - Y
     - functional ECO of the stop controller on run X's database in the same clone, its sign-off, own scripts,
       views
     - +0.117
     - not read
     - 0
     - +0.027
     - 0
     - 0 router markers, 0 antenna nets
     - 2,404 x 1,719
     - r13
   * - Z
     - run X's routed database from the clock round on, with a clock round that undoes a worsening round, to
       GDS and sign-off (not adopted)
     - +0.117
     - not read
     - 0
     - +0.003
     - 0
     - 0 router markers; electrical failed
     - 2,404 x 1,719
     - r13
   * - AA
     - release 1.3: the mended RTL from synthesis to GDS in a clone of bb02736, the clock round kept at its best
       measured database (b2870df), sign-off, own scripts and views
     - +0.194
     - +3.028
     - 0
     - +0.062
     - 0
     - 0 router markers, 0 antenna nets
     - 2,404 x 1,719
     - r14
   * - AB
     - release 1.4: the reset release in the RTL (06a6686), root-gate loads and chain trim in the tree step, the
       clock round without long moves onto root gates, early-sink pads and shift-mode input hold in the ECO round
       (42ee877), sign-off, own scripts and views
     - +0.028
     - +3.355
     - 0
     - +0.030
     - 0
     - 0 router markers, 0 antenna nets
     - 2,405 x 1,719
     - r15
