.. ============================================================================
.. r16_signoff.rst
.. Sign-off of the closing layout R16
.. ============================================================================

=============================
R16 Sign-off
=============================

1. Runs
=======

``make signoff`` ran the sign-off command and the project's scripts as
parts side by side on the final files of R16. In the first pass the ECO
stage had written its database after extraction, which drops the router's
patches, so routing and LVS failed on shapes that the router had made
(19,724 M2 minimum-area and about 7,600 corner-spacing markers, five M2
shapes missing from the GDS). Its timing, electrical, power, IR and
function figures do not depend on those patches and are given below. The
ECO stage was corrected to pass its input database on, and ``make signoff``
was run again from the ECO stage.

The lines of the first pass were the following.

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, equiv, crossings,
         bench, macros, parasitics, corners, coverage, power, gatesim, ir,
         rtl, exceptions, clocks, constrained, sdc
   FAIL  lvs          6 of 7 items passed (patches dropped, see above)
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 234 pins over; worst place5693/A 0.4521 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]
   FAIL  slack        38 of 42 items passed
         fail setup/func/SS: -0.07964 ns, read_valid2$_SDFF_PP0_/QN to push_lane1[20]$_DFFE_PP_/D;
              20 of 24872 endpoints miss, by 0.3396 ns in all
         fail hold/shift/SS: -0.010349 ns, scan_in[5] to u_lane.entry_q[3015]$_DFFE_PP_/SI;
              1 of 24877 endpoints miss
   FAIL  routing      5 of 21 items passed (patches dropped, see above)

2. Worst Paths
==============

The worst setup path at SS in func mode runs from the lane-register enable
into a lane flop. An AO21x1 drives 33.5 fF of routed wire to the flop, with
a 430 ps slew, which the ECO repair would have sized.

.. code-block:: text

   read_valid2$_SDFF_PP0_/CLK      (clk_turn leaf)      330.2
   read_valid2$_SDFF_PP0_/QN                            440.8
   place6139/Y     (BUFx5, fanout 39)                   604.2
   wire8575/Y      (BUFx24, fanout 54)                  858.2
   _069599_/Y      (OA21x2, 33.7 fF)                    984.4
   _069600_/Y      (AO21x1, 33.5 fF, slew 430 ps)      1217.0
   push_lane1[20]$_DFFE_PP_/D                          1258.7
   slack (VIOLATED)                                     -79.6

   next worst at SS: push_lane1[23] -30.1, push_lane1[192] -29.0,
   push_lane1[68] -26.6, ram_write_data[990] -25.6 ps

In shift mode with the sign-off constraints, the worst hold at SS inside the
block is +7.0 ps (u_sync_host_toggle.stage1_q) and the worst at FF +8.5 ps.

3. Clock Branches
=================

The per-branch table of the final database at SS is given below
(``make branches``, ps).

.. code-block:: text

   branch               sinks est_min est_max ext_min ext_max ext_skw ext-est
   clk_core free           82   294.8   325.3   291.9   325.4    33.5    -2.7
   clk_core u_cg_frame   1845   286.6   321.7   291.4   366.5    75.1     4.1
   clk_core u_cg_lane    4660   284.1   323.2   284.8   321.6    36.8     5.2
   clk_core u_cg_read    1746   287.0   321.1   275.2   312.0    36.9   -11.1
   clk_core u_cg_turn    1617   295.5   326.4   290.0   337.6    47.6    -1.1
   clk_host free         1080   296.0   318.3   292.4   315.6    23.3    -3.3
   clk_host u_cg_host     163   306.6   313.3   297.4   309.2    11.9    -6.5

Over all clk_core flops the extracted latency differs from the estimate by
-14.6 ps at the 1st percentile, +1.3 ps at the median and +16.3 ps at the
99th; the largest is +45.6 ps, on the eight flops of ``clk_leaf_8``
(section 4 of doc/trunk_plan.rst).

4. Own Scripts
==============

The figures of the project's scripts on the final files of R16 are given in
the following table.

=============================================  ===================  ========
Figure                                         Measured             Limit
=============================================  ===================  ========
clk_core insertion, SS / FF                    366.5 / 253.8 ps     350 ps
clk_core skew, SS / TT / FF                    91.4 / 79.3 / 82.3   80 ps
clk_host insertion, skew at SS                 315.6 / 23.3 ps      350, 80
trunk latency / spread at SS                   84.4 / 4.7 ps        170, 20
gate-enable setup slack at SS                  +590.9 ps or more    0
macro hold slack at FF, 64x64 / 256x256        65.2 / 63.1 ps       45 ps
shift mode, setup / hold at SS                 +594.4 / -5.9 ps     0
shift mode, hold at FF                         +3.1 ps              0
SLVT share                                     2.08%                35%
start utilisation over the L                   47.2%                48%
scan chains, flush                             8, passed            8
latency, FIFO read to lane output              151 cycles           176
=============================================  ===================  ========

The floorplan check first reported 1 of 8 chains on the final database,
because it wanted each scan_in port net on an SI pin and the port and hold
buffers now stand between them. It now follows buffers (8 of 8, and 7 of 8
with scan_in[0] disconnected).

5. Second Pass
==============

After the ECO stage was corrected, ``make signoff`` ran again from the ECO
stage on commit ``dad177e``. Its lines that are not a plain pass were the
following.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   OPEN  electrical   6 of 13 items passed (slew 234 pins at SS, scan_in[5] unbuffered)
   OPEN  slack        38 of 42 items passed (setup -79.6 ps, shift hold -10.3 ps)
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row vihren_fa:clocks: remove the row
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row vihren_fa:ir: remove the row
   OPEN  drc          3 of 4 items passed
         fail rule/M6.W.3: 40 of 'M6 vertical width may not be an even integer multiple of
              its minimum width' at (4.46, 136.59), (4.14, 136.59), (4.16, 136.85) and 37 more
   FAIL  record       11 of 16 items passed (figures of R16 against those recorded from R13)
   SIGNOFF FAIL vihren_fa (not signed off): 24 passed; failed: ir, clocks, record;
     open: drc, slack, electrical

The pending list of that commit still held the R13 rows of ir and clocks,
which now pass. They are removed, and the list now names drc, record,
slack, electrical and the own clock and shift checks. No run with
``--record`` was made on R16. The project's parts of the second pass: scan
flush, latency, floorplan (8 chains), four-state reset (both scenarios,
11,446 checks each, unknown macro contents) and hand-off passed; the own
checks failed on clocks_func, clocks_shift and shift_timing with the
figures of section 4. The hand-off views are given in the following table
(bytes).

=========================================  ===========
View                                       Size
=========================================  ===========
vihren_fa.gds                              114,715,184
vihren_fa.lef                              183,663
vihren_fa.v, vihren_fa_pg.v                9,127,169 and 20,058,587
vihren_fa_ss.lib, _tt.lib, _ff.lib         about 945,000 each
vihren_fa_ss.spef, _tt.spef, _ff.spef      143,227,767 each
vihren_fa_func.sdc, vihren_fa_shift.sdc    458,990 and 491,290
=========================================  ===========
