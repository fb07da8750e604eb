V4: netlist checks on both signed-off levels
============================================

Run V4 is ``make verify-routed`` on the bank of run R8 and the top of run T7,
both signed off. The latency, four-state, scan shift and SLVT checks read each
level's ``6_final.v`` and ``6_final.odb``. Flat timing and the port budgets
read the netlists that sign-off wrote (``layout/final.v``) and its extractions
at SS and FF, the bank's read once for each of the eight instances. The first
run (06:16 to 06:39, commit ``ce44d40``) failed the scan shift as well; the
second (06:53 to 07:17, commit ``e276e3b``, 4 passed and 2 failed) is the
one below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Latency
     - PASS, 10 cycles in every bank, 24 same-cycle pairs
   * - Four-state
     - PASS, control outputs known from core edge 8 and ring edge 4,
       ``s_axis_tready`` high at edge 289 after the core reset, the result at
       edge 344 and the miss flit at 347
   * - Scan shift
     - PASS, 15 bank chains (longest 304 flops) and 158 top chains (longest
       307); in the first run FAIL on top chains 0, 1 and 6
   * - SLVT share
     - PASS, 0.0% (9 of 219,021 cells)
   * - Flat timing
     - FAIL, one functional setup path, below
   * - Port budgets
     - FAIL, 16 figures over their budget in the two modes

Scan shift
----------

In the first run three top chains came out short::

    chain 0 (length 307): 165 errors from cycle 304
    chain 1 (length 307): 169 errors from cycle 305
    chain 6 (length 307): 174 errors from cycle 306

The same script on T6's routed database before its ECO
(``build/dde_top/5_2_fix.odb``) failed the same three chains in the same way,
so the ECO's swaps were not the cause. Counting the cells from the ``clk``
port to each flop's clock pin in the written netlist, chains 0, 1 and 6 cross
between clock branches of 20, 24, 25 and 27 cells, and chain 2, which passes,
lies on branches of 27 alone. The kit's flip-flops are zero-delay primitives,
so a flop on the deeper branch takes the value that the flop before it has
just clocked in, and the chain loses a stage at each such step. With 50 ps
from clock to output in the flip-flop models (``tests/netlist/common.sh``,
commit ``e276e3b``) every chain shifts; timing along the chains is sign-off's
and flat timing's concern, and both pass shift-mode hold.

Flat timing
-----------

Worst slack by context in ps::

    func  setup slow all -151.0 top 5.3 u_bank0 -151.0 u_bank1 22.3 u_bank2 22.2 u_bank3 22.0 u_bank4 22.1 u_bank5 22.1 u_bank6 22.1 u_bank7 22.3
    func  hold  fast all 5.7 top 5.7 u_bank0 7.2 u_bank1 7.2 u_bank2 7.2 u_bank3 7.2 u_bank4 7.2 u_bank5 7.2 u_bank6 7.2 u_bank7 7.2
    shift setup slow all 244.6 top 244.6 u_bank0 367.4 u_bank1 367.4 u_bank2 367.3 u_bank3 367.3 u_bank4 367.4 u_bank5 367.4 u_bank6 367.4 u_bank7 367.4
    shift hold  fast all 5.7 top 5.7 u_bank0 7.2 u_bank1 7.2 u_bank2 7.2 u_bank3 7.2 u_bank4 7.2 u_bank5 7.2 u_bank6 7.2 u_bank7 7.2

The one miss, in functional mode::

    Startpoint: scan_in[38] (input port clocked by clk)
    Endpoint: u_bank0/u_queue.g_entry[3].entry[29]_reg
                            667.09  667.09   clock network delay (propagated)
                            100.00  767.09 v input external delay
         1    4.99   33.00   15.96  783.05 v scan_in[38] (in)
         1   48.14   29.21   52.95  836.00 v input9387/Y (BUFx5_ASAP7_75t_R)
         1    0.71   76.34  705.79 1541.79 v u_bank0/hold5587/Y (HB4xp67_ASAP7_75t_R)
         1   14.78   94.72   76.82 1618.61 v u_bank0/input2311/Y (BUFx2_ASAP7_75t_R)
                    118.29   26.19 1644.79 v u_bank0/u_queue.g_entry[3].entry[29]_reg/SI (SDFHx1_ASAP7_75t_L)
                                   -151.02   slack (VIOLATED)

Most of it is the bank's own hold delay cell on ``scan_in`` (706 ps at SS),
which the bank's hold repair put there in shift mode; the top's part is 69 ps
from the port to the bank's pin. In bank 0 the path comes from the north edge
and the flat mean clock arrival that the input budget counts from is 667 ps;
the same cell in banks 1 to 7 leaves +22 ps. Sign-off of the top, which times
the bank by its Liberty model, reports no miss here. Functional mode gives the scan
inputs 100 ps; the scan input of a flop carries no data there, but the SDC
times it, and no exception is written for it.

Port budgets
------------

Over their budgets (``build/verify_routed/port_budgets/*.out``)::

    func setup slow: u_bank0 scan_* 510.46 ps against a budget of 470 ps at scan_in[0]
    func setup slow: u_bank1 scan_* 549.39 ps against a budget of 470 ps at scan_in[4]
    func setup slow: u_bank6 rst_n 501.47 ps against a budget of 470 ps at rst_n
    func setup slow: u_bank7 rst_n 509.43 ps against a budget of 470 ps at rst_n
    shift setup slow: u_bank6 rst_n 501.47 ps against a budget of 470 ps at rst_n
    shift setup slow: u_bank7 rst_n 509.43 ps against a budget of 470 ps at rst_n
    func hold fast: u_bank0 req_* -3.87 ps against a budget of 0 ps at req_data[10]
    func hold fast: u_bank0 dsc_* -6.16 ps against a budget of 0 ps at dsc_data[41]
    func hold fast: u_bank1 req_* -14.82 ps against a budget of 0 ps at req_data[10]
    func hold fast: u_bank2 req_* -3.53 ps against a budget of 0 ps at req_data[40]
    func hold fast: u_bank6 scan_* -5.04 ps against a budget of 0 ps at scan_in[5]

and the same five hold figures in shift mode: 16 in all, against 22 in V3.
The ``rst_n`` figures of banks 6 and 7 come from pair 3's reset register,
``u_spine_pair3.bank_rst_n_reg``, which the clock tree stage gave its own leaf
buffer (``clkbuf_leaf_2``), so its clock and its launch are late. The hold
figures are the outside part of paths whose whole slack passes (flat hold
+5.7 ps at the worst).
