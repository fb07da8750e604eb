Run W2: the top built again from its floorplan, with the bank of W1
===================================================================

What is run
-----------

The top from synthesis to its GDS and sign-off, then the project's checks on
the routed levels: the four steps of ``make signoff``, each made on its own
(``make THREADS=14 build/dde_top/6_final.gds``, then ``signoff-dde_top``,
``verify-routed`` and ``check-floorplan-routed`` at 14 threads and 14 sign-off
cores, ``signoff-dde_bank`` at 1 core beside the top's build), in a clone of
main under /var/cache with ``build/`` a link to a folder there. The clone
started with the bank's build folder of run W1 (commit ``13be637``) and an
empty top. No input of the bank's stages has changed since ``13be637``
except the placement script, whose new steps run only where fences exist:
the bank has none, and make ran its placement again and got a database
byte-identical to W1's (``4_place.odb``, SHA-256 ``b77ee1cd...``), so every
later bank stage stayed up to date by content.

The top was started four times in the first session (2026-12-25, session
start 03:50 UTC):

- 03:52, commit ``4f0f77a``: stopped in placement once the cause of W1's
  router markers had been read (``w1_whole_run.rst``, section Where the
  markers come from).
- 04:01, commit ``3868cea`` (fenced cells placed by rank): placement read
  -63.2 ps of setup at SS, TNS -3,572.5 ps, against -18.8 and -336.4 ps in
  W1. The worst paths ran from ``u_dix_link.credits[2]_reg`` to the entries'
  clock gates through a global placer buffer left at y = 214 um, 220 um
  south of its driver and its 16 loads in the link fence; 1,183 of the
  placer's 5,616 buffers stood more than 50 um from the cells that they
  join. Stopped in the clock tree stage.
- 04:17, commit ``141c667``: the removal of the placer's buffers, passed to
  ``remove_buffers`` as one word, matched no cell, and the resizer removed
  all 18,329 buffers. Placement: setup -20.3 ps at SS with one failing
  endpoint (TNS -20.3 ps), hold +10.8 ps at FF, 55,742 cells. Commit
  ``bd7e5f6`` asks for that removal plainly, and the run was started again
  at 04:33 from its placement, which came out byte-identical
  (SHA-256 ``62248448...``).

At 06:28, while the top was in global route, the clone moved to commit
``35216cd``, which changes the marker repair stage and documents only; the
inputs of every stage up to detailed route are those of ``bd7e5f6``.

The bank
--------

``make SIGNOFF_CORES=1 SIGNOFF_ARGS=--record signoff-dde_bank`` ran from
03:52 to 04:52 beside the top (60 min on 1 core) and ended ``SIGNOFF PASS
dde_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``, on W1's bank databases and with W1's figures, so
``runs/signoff.csv`` did not change.

Placement
---------

``reports/4_place.rpt`` of ``bd7e5f6``: 634 s at 14 threads, 55,742 cells,
16.9% of the core less the banks; setup -20.3 ps at SS (TNS -20.3 ps), hold
+10.8 ps at FF. The link fence's cells now fill it from 423 to 451 um at 19
to 47% of each 2.7 um band (W1: 67 to 77% in the southern half, nothing
above 437 um), and no placer buffer is left. The placement picture is
``runs/img/dde_top_place.png``, reduced from the stage's ``reports/4_place.png``
(the link fence is the band at the top of the spine).

Clock tree
----------

``reports/5_cts.rpt``: 2,632 s at 14 threads (the three sessions of the
stage), 61,997 cells, 18.8% of the core less the banks. Setup repair took the
worst setup slack at SS from -117.8 ps (1,072 endpoints) to its target, and
hold repair then inserted 1,982 hold buffers for 3,801 endpoints (W1: 3,798
hold cells). After repair: setup +2.8 ps at SS (TNS 0), hold +4.8 ps at FF
(W1: +5.9 and +4.9 ps). ``reports/5_cts_ports.rpt`` reads the ``clk``
reference register 0.3 ps after the mean at SS and 0.4 ps before it at FF,
port setup +10.6 ps (``u_merge.retire_pointer[4]_reg``) and port hold
+5.9 ps.

Global route
------------

``reports/5_1_grt.rpt``: 4,170 s at 14 threads, 66,169 cells, 19.7% of the
core less the banks, overflow 0 on every layer (M3 the fullest at 30.6%), no
slew, capacitance or fanout miss (``5_1_grt_drv.rpt`` empty). Setup repair
found 1,015 endpoints under its target and ended at +24.9 ps; hold repair
inserted 3,075 hold buffers and ended at +11.8 ps. After both: setup
+30.5 ps at SS (TNS 0), hold +9.6 ps at FF. W1 read -1.0 ps and +11.0 ps at
the same stage, since its hold repair took setup from +22.4 ps back to
-1.0 ps at ``dix_data[42]``. ``reports/5_1_grt_ports.rpt``: port setup
+30.5 ps (``u_merge.u_match_gate.u_icg/ENA``), port hold +11.4 ps, the
``clk`` reference register within 0.1 ps of the mean at both corners.

Detailed route
--------------

Detailed route of the top started at 06:43 at 14 threads. Markers after each
pass, from ``logs/5_2_route.log``: 34,684, 11,625, 10,554, 2,105, 670, 291,
203, 106, 87 and 57 after the tenth pass at 09:30 (W1: 37,085, 11,846,
10,788, 1,707, 620, 303, 160, 130, 113 and 97). The first three passes took
20.7, 28.5 and 22.6 min (W1: 19.5, 32.4 and 30.3). The route was in its
eleventh of 15 passes when this record was last committed; the marker repair
(at commit ``35216cd``), ECO, final database, GDS, the top's sign-off run,
the netlist checks and the floorplan check were to follow in the same run.
