T1: the top through its clock tree to global route
==================================================

Run T1 is ``make gds-dde_top`` at commit 51d8829 against the views of bank run
R2, with 8 threads a stage. It placed the top with the fence cones, built the
trunk and taps, and stopped before detailed routing, because setup at global
route was below the floor that ``flow/route.tcl`` sets (3% of the period).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup SS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Time
   * - Placement
     - 56,677
     - -4.8
     - -8.0
     - +8.6
     - 425 s
   * - Clock tree and repair
     - 62,064
     - -15.6
     - -89.4
     - +4.4
     - 1,097 s
   * - Global route, before repair
     -
     - -40.6
     - -2,241
     -
     -
   * - after setup repair
     -
     - -17.9
     -
     -
     -
   * - after hold repair (12 ps margin)
     - 65,172
     - -59.1
     - -1,099
     - +2.6
     - 2,568 s

Placement improved on run P5 (-10.2 ps, 61,939 cells) because the fences now
take the gates whose loads all lie in them: the link took 2,014 gates with its
1,274 registers and each spine pair about 230. The link's counter logic, which
sat 220 um south of its registers in P5, is now mapped in with them.

The tree builder's twelve buffers on the trunk segments were removed. The
taps' register means at SS then came out at 625 ps (foot), 586 (pair 0), 554
(pair 1), 511 (pair 2) and 508 ps (pair 3), and BUFx4 cells of 28.3 ps at the
tap roots brought them to a common mean of 640 ps. The banks' clock pins,
218.5 ps early for the bank's insertion, were hung at 415, 414, 431 and 417 ps
against a target of 422 ps. The builder's own balancing across the taps,
with its 100 delay buffers, sets most of that latency: the registers arrive
350 to 545 ps after their tap's input.

The worst path at global route runs inside the DRAM-index link, from
``u_dix_link.read_select[1]`` to ``u_dix_link.dix_data[50]``::

    672.66  672.66   clock network delay (propagated)
    138.94  811.60 ^ u_dix_link.read_select[1]_reg/QN (SDFHx1_ASAP7_75t_L)
    ...          eight repeaters on the select net, 442 ps
     65.75 1572.62 v _62798_/Y (OR5x1_ASAP7_75t_L)
    568.32 1509.32   clock network delay (propagated)
     58.69 1538.01   clock reconvergence pessimism
                      -59.09   slack (VIOLATED)

The launch clock arrives 104 ps after the capture clock although both
registers sit under the pair 3 tap, and the one-hot read select drives the
64-bit, 16-entry read multiplexer through a chain of eight repeaters. Hold
repair at global route (2,628 endpoints, nearly all scan-shift paths) took
setup from -17.9 to -59.1 ps.

The clock paths, traced on T1's database with placement parasitics, show
where the skew comes from. Below the pair 3 tap the tree builder splits the
sinks into a group for clock gates and one for free registers, and puts six
BUFx16f delay buffers (about 120 ps) ahead of the free registers' tree, among
them ``read_select``. ``dix_data`` hangs on the gated ``send_clk`` branch, which
takes only the gate and two buffers after the split. The builder's balance
between the two groups is thus off by about 100 ps at this tap.

A second setup pass on T1's global-route database, outside the flow, gave
-15.3 ps at an estimate (16 cells resized, 6 buffers), so ``flow/route.tcl``
now repairs setup again when it misses after hold repair. The bank is not
affected by that (+0.7 ps there). The delay buffers that the builder puts
ahead of a tap's free registers, and the select net's repeaters, are the next
things to fix.

Run T2 started the top again from its floorplan at commit 4fee765, because
bank run R5's views differ from R2's (by at most 0.16 ps in 20 arcs). Its
placement came out as T1's (-4.8 ps), and at global route the second setup
pass after hold repair left -17.9 ps (TNS -102.6 ps, hold +2.6 ps at FF,
65,175 cells, 2,316 s), within the floor, so detailed routing started. Its
first pass ended with 36,196 markers after about 45 minutes, and the route
was in its second pass when the session that started it ended, which ended
the run.

The route stage was then split into a global-route session and a
detailed-route session (``ROUTE_STEP``, later two scripts), so that a stopped detailed route
starts again from ``5_1_grt.odb``. T2's global-route database, written by the
same commands, was kept as that stage's result, and its detailed route was
started again at commit bba300a.

=========  ==========  ===========
Iteration  Markers     Time (min)
=========  ==========  ===========
0          36,533      33
1          11,496      45
2          10,527      37
3          1,959       32
4          769         14
5          388         8
6 to 9     257 to 120  5 to 8 each
10 to 12   88 to 61    8 to 12 each
=========  ==========  ===========

From iteration 9 on, each pass used only one to two of its eight threads
(cpu time 12:35 for 10:57 elapsed in iteration 12), and the markers fell by
about a tenth a pass, to 61 after iteration 12 and again after iteration 13
(M3 metal spacing 12, end-of-line keep-out 21 on M2 to M5, shorts 11). T2 was
stopped there, after almost four hours, as the 14th pass (the first on
stubborn tiles) began, because it did not converge and run T3
(``t3_top_strays.rst``) had found the cause of its setup miss in stray
repeaters rather than in the clock tree. No routed database of T2 was
written. Detailed routing now has a script of its own
(``flow/detail_route.tcl``), and the top's route ends after 15 passes.

Netlist checks on T1 (run V2)
-----------------------------

``make verify`` with the top's netlist written from T1's global-route database
and the bank's final netlist of run R5 (``VERIFY_OUT=build/verify_t1``):

* SLVT share 0.0%, pass.
* Four-state: every control output known from core edge 8 and ring edge 4,
  pass.
* Latency: the Verilator build failed first, because the cell models of the
  script had only ICGx1, and the clock tree stage swaps every gate to ICGx4.
  With an ICGx4 model added, the run passed: 10 cycles in every bank, the
  farthest pair included, and 24 same-cycle pairs.
* Scan shift: all 158 chains shift, the longest 307 flops, pass.
* Flat timing without parasitics: func passes (setup +131.2 ps at SS, hold
  +0.2 ps at FF in every context). In shift mode the script leaves ``scan_en``
  free, and its paths to the ``ring_clk`` flops' SE pins fail by -2.5 to
  -2.9 ns against the 941 ps bound between ``clk`` and ``ring_clk``, since
  ``scan_en`` is timed against ``clk`` with the 3 ns shift budget. Sign-off
  holds ``scan_en`` in both modes and does not see these paths. The
  constraint of ``scan_en`` toward ``ring_clk`` is open.
* No flat timing with parasitics was run, since the top has no SPEF.
