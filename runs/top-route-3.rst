=========================================================
top-route-3 and top-signoff-3: the top gives SIGNOFF PASS
=========================================================

This run carries every fix from the first routed top (see its record): scan
pins tied low in synthesis, the shift-mode balance of the hclk tree, the 4 um
M8/M9 mesh and the lane resets listed as crossings. Its first global route
stopped at once:

.. code-block:: text

   [ERROR DRT-0305] Net g_matcher\[0\].u_matcher/zero_ of signal type GROUND is not routable by TritonRoute. Move to special nets.

With the scan pins tied, 27 hierarchical ``zero_`` nets were left without a pin
once SE and SI were connected. The placement hook now removes empty constant
nets after the stitch, as the partition's hook already did (commit 3b677dd).

Route
=====

Global route had no overflow. The shift balance took 18 buffers (430.9 ps to
3.8 ps) and shift hold repair 368 buffers. Detailed routing went 8,033, 1,239,
894, 83, 2, 2 and 0 violations, and the whole run from global route to GDS took
68 minutes on 12 threads. ``runs/frlt_top_route.txt`` holds the excerpt.

First sign-off
==============

``make signoff-top`` on that database passed 28 checks. One item of ``clocks``
failed by 0.2 ps, and ``record`` had no row yet:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.04466 ns (at most 0.044445), u_parse/cap_data[54]$_SDFF_PN0_/CLK at 0.2825, mean 0.3271; 5 of 147 port registers over

The five ``cap_data`` registers sit on the earliest leaves of the tree, which
are behind the clock gates of ``u_parse``. Their endpoints had at least 13.9 ps
of hold at FF, so they can take a later clock.

ECO
===

``make eco-top`` (``flow/top/eco.tcl``, commit 7189333) swaps every leaf buffer
that clocks a core_clk register more than 40 ps ahead of the mean at SS for its
RVT twin. The twin has the same footprint and pins, so no wire changes. Then the
final report and the GDS are made again.

.. code-block:: text

   [INFO FLW-0988] early leaves: mean core_clk arrival 327.1 ps at SS, 29 leaf drivers, 29 made RVT
   [INFO FLW-0989] earliest core_clk register now 40.4 ps ahead of the mean 327.5 ps

Sign-off after the ECO (top-signoff-3)
======================================

``signoff run signoff/frlt_top.toml --record``:

.. code-block:: text

   SIGNOFF PASS frlt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1 (first routed top)
     - top-signoff-3
   * - Setup, func, SS
     - +45.4 ps
     - +70.9 ps
   * - Hold, func, FF
     - +8.3 ps
     - +5.2 ps
   * - Hold, shift, SS
     - -409.2 ps
     - +21.8 ps
   * - Port skew
     - 412.4 ps (shift)
     - 39.0 ps
   * - Static drop, VDD and VSS
     - 2.21%, 2.76%
     - 1.58%, 1.91%
   * - Equivalence, gate-level bench
     - fail, fail
     - pass, pass
   * - Router violations
     - 1
     - 0
   * - DRC (kit deck)
     - pass
     - pass
   * - Power on the bench workload
     - 69.1 mW
     - 69.0 mW

The main figures are recorded in ``runs/signoff.csv``.

The project's own checks
========================

``make -k checks-top`` on this layout with sign-off's parasitics:

.. code-block:: text

   SS     func   core_clk    6244    308.7    387.9    351.1    79.2   8586     51.5  ok
   SS     func   hclk          88    523.9    525.7    524.9     1.8    150     22.5  ok
   TT     shift  test_clk    9560    299.1    475.5    417.8   176.4  13067     96.1  FAIL slew 96.1 > 60 at wire2468/A
   CLOCK TREE: FAIL (1 misses)
   SS     shift  hold   test_clk            -161.5    -11123.9    126     19759  u_lane1/u_lock_sync/sync_stage1[1]$_SDFF_PP0_/D
   FF     shift  hold   test_clk             -99.5     -7474.2    122     19759  u_lane1/u_lock_sync/sync_stage1[1]$_SDFF_PP0_/D
   FLAT TIMING: FAIL (2 groups or sessions)
   slow: latency 6720.1 ps = 7 x 888.9 + 497.8, limit 7111.2 ps, margin 391.1 ps, PASS
   SCAN SHIFT: PASS (20 chains, 1657 cycles)
   SLVT share 14.9% against at most 25%: PASS
   floorplan check: 53 passed, 0 failed

The channel check passed (3.888 um). Functional timing is met flat at every
corner (hold +5.2 ps at FF, +22.4 ps at SS), equal to sign-off's.

Two misses remain, both in scan shift:

* Flat shift hold inside the partitions. In shift, test_clk reaches each
  partition's rclk pin through the short south mux and its core_clk pin
  through the north trunk, about 160 ps later at SS, so the partition's
  rclk-to-core_clk synchronizer paths miss hold. The shift balance of this run
  covered hclk only. Sign-off at the top times the partitions by their views
  and cannot see these paths. The fix is delay on the test_clk legs of the
  rclk muxes (and of the hclk mux, in place of the present delay after it), so
  that the functional trees keep their insertion. It needs a new tree and
  route of the top, which did not fit in this session.
* Slew on the test_clk wires. Design repair buffered the test_clk net from
  the west pin to the six muxes (``wire2468``), which reaches 96.1 ps at TT.
  Sign-off's clock slew, which reads the register clock pins, passed at
  29.1 ps. The same rebuild should give that net a tree of its own.

The floorplan check stopped at first on the routed database, because this
OpenROAD's Python has no ``dbWireShapeItr``. It now walks wires with
``dbWirePathItr``, and the wire checks were seen to fail on a copy that holds
signals to M5 (1,140 nets above M5).
