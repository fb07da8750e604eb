Runs T9 and T10: the banks and the reset registers balanced at both corners
========================================================================

What was run
------------

Two trials of the top from its clock tree stage to global route, both on the
bank of run R9 (the routed bank of run T8 and its views, with the register
mean of each corner added by hand to the head of each view as
``flow/views.tcl`` now writes it) and on T8's placement and tree
(``5_cts_tree.odb``). T9 ran the clock step, the clock tree repair and
global route at 6 threads, T10 at 8 threads, on the working tree that became
the commit of this record; T10 differs from T9 only in the mean that the
banks and the reset registers are set against (below). Not run: detailed
routing and everything after it, sign-off, flat timing and the port budget
check. The same session ran ``signoff run`` on R9 as it stands (no lock
comparison, since the trial checkout had no lock beside it): ``SIGNOFF PASS
dde_bank``, 28 checks, setup +9.3 ps, hold +4.9 ps.

Causes found
------------

After T8's clock tree stage the top's hold repair left -12.8 ps at
``u_bank6/scan_in[8]``, and setup read -14.5 ps. Scratch sessions on T8's
``5_cts.odb`` (one corner loaded each, derates off) measured where each
bank's registers stand against the top's mean clock arrival, taking the bank's
pin arrival plus the bank's own register mean from its view:

.. list-table::
   :header-rows: 1

   * - Trial
     - Banks at SS (ps from the top's mean)
     - Banks at FF (ps)
     - Reset registers at SS (ps)
   * - T8
     - +16.6 to +29.5
     - +14.8 to +36.0
     - pair 3 +110
   * - T9
     - -20.0 to +6.8
     - +3.4 to +17.6
     - -18 to +3
   * - T10 (clock step's estimate)
     - -16.7 to -6.8
     - -3.8 to +13.4
     - -5.4 to +14.6

Three faults put the banks late in T8. The branch target took the middle of
the view's two clock tree path arcs (216.6 ps at SS), not the mean of the
bank's registers (232.8 ps). It compared late, derated arrivals with the
view's underived ones. And it was set at SS alone, while the trunk and the
registers' trees scale differently to FF. A late bank asks every input that
the top feeds to arrive later, and a top scan input, whose minimum delay is 0
at the top's mean, reaches the bank's pin through two cells only. The
resizer put one HB4xp67 ahead of the port buffer there and stopped
(RSZ-0064); a delay cell after the buffer would have driven the bank's pin
and its wire against the views' 100 ps slew limit.

Pair 3's bank reset register stood 110 ps after the mean at SS, behind its
tap's delay cells, six delay buffers of the tree builder and a leaf buffer.
Its ``rst_n`` path into banks 6 and 7 was the worst setup endpoint at the
start of T8's global-route repair (-97.6 ps at ``u_bank6/rst_n`` in the
clock tree repair).

Changes
-------

- The bank's views record the mean clock arrival at the bank's registers in a
  comment at their head (``flow/views.tcl``).
- The top's clock step times without derates and hangs each bank pair on the
  tree point that meets the top's mean less the bank's mean at SS and at FF
  with the least worse miss (``hang_branch`` in ``flow/cts.tcl``). T10 takes
  the top's mean from ``mean_clock_arrival``, the one that the budgets count
  from, which includes the clock gates and stood 9 ps before the flip-flops'
  mean at SS; T9 had taken the flip-flops' mean.
- Each pair's ``bank_rst_n`` register is taken off its leaf and hung on a
  buffer of its own at that mean.
- At the top, ``mend_hold`` (``flow/common.tcl``) puts an HB cell ahead of the
  buffer that drives each hold endpoint still under the margin after the
  resizer's repair. The trials ran it in the clock tree and global route
  stages; it now runs in the clock tree stage only (below).

Results
-------

.. list-table:: Clock tree stage, ``5_cts.rpt`` and ``5_cts_ports.rpt``
   :header-rows: 1

   * - Trial
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Port setup after repair (ps)
     - Port hold after repair (ps)
     - Hold cells
   * - T8
     - -14.5
     - -12.8
     - +9.9
     - -12.8 (``u_bank6/scan_in[8]``)
     - 3,706
   * - T9
     - -7.9
     - +4.5
     - +10.1 (``u_bank1/scan_in[4]``)
     - +8.2
     - 3,680
   * - T10
     - -8.7
     - +4.5
     - +4.2 (``u_bank1/scan_in[4]``)
     - +6.3
     - 3,679

In both trials the resizer's hold repair reached its margin everywhere, so
``mend_hold`` added no cell in the clock tree stage. On T8's database it took
the worst hold from -12.8 to +4.5 ps with 14 cells (a scratch session).

Global route. Neither trial finished the stage. Global routing had no
overflow (15.6% of the resources used in T9, as in T8). Before repair, T9 read
-61.9 ps of setup and T10 -58.3 ps. The setup repair, aimed at 45 ps, stopped
at +18.8 ps in T9 and at +6.0 ps in T10, both at ``u_bank1/scan_in[5]``: the
route from the top's scan input on the north edge to bank 1 at the foot
against the 470 ps functional budget of the bank's scan inputs, which leaves
the top 370 ps for it. T10's banks stand about 10 ps earlier at SS than T9's,
which that route loses. In T9 the hold repair ended at +4.1 ps
(``u_bank7/scan_in[7]``), ``mend_hold`` added 20 delay cells, and the
detailed placement that followed crashed in the global router
(``GlobalRouter::addDirtyNet``, signal 11): the cells had been inserted
before the incremental route was opened, so their nets were unknown to it.
T10 was stopped in its hold repair once T9 had crashed.

Further changes, after these trials
-----------------------------------

- ``mend_hold`` no longer runs at global route, where the resizer's repair
  left no miss in T9 (+4.1 ps against its 12 ps margin). Moved inside the
  incremental route, ``insert_buffer`` crashed there too, in the detailed
  placer's legality check (signal 8, a scratch session on T9's clock tree
  database). ``mend_hold`` now makes its cells in the database itself, as the
  clock step makes its buffers; on T9's clock tree database with a 12 ps
  margin it added 3 cells, detailed placement and ``check_placement`` passed,
  and the worst hold (+4.5 ps) and setup (-7.9 ps) were unchanged.
- The bank's functional budget on its scan inputs and ``scan_en`` moved from
  470 to 550 ps, in the budgets document (section Scan ports), the bank's
  SDC, its views, its sign-off configuration and the port budget check. The
  bank had 122.6 ps of setup slack left on those paths in R9, and its flow
  does not repair them, so its layout is unchanged by the move.

These changes were not run through a whole clock tree and global route stage
before the whole run was started from the commit of this record.
