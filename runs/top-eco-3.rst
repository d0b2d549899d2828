Closing ECO on the routed top (run top-eco-3)
=============================================

The first ECO round of the top (run top-eco-2) left four classes of misses
in sign-off (run top-signoff-3): setup -1.7 ps at SS on ``rsp_data[38]``,
hold -4.6 ps at FF on one broadcast bit, clock slew up to 67.2 ps at TT on
15 pins and signal slew over 320 ps at SS on 53 pins. The closing stage
(``flow/buru_tlas/eco_close.tcl``, make target
``build/buru_tlas/6_4_eco.odb``) starts from that round's database and
repairs each class on the extracted wires, then routes the changed nets
again and takes threshold swaps as the first round does.

Causes
------

Each was read from sign-off's own extraction and libraries of run
top-signoff-3 in a session of its own.

- Clock slew. The leaf buffers of five gated clocks stood 10.7 to 52.4 um
  from the middle of their registers. ``clkbuf_1_0__f_u_broadcast_centre/
  data_clk_part24`` sat at y = 157.4 um and drove registers at y = 79.9 to
  110.7 um, so the wire alone gave 61.5 ps at the far registers at TT.
  The first round had already swapped these drivers to SLVT.
- Signal slew. All 53 pins lie on the broadcast's copies to the tiles.
  ``u_broadcast_west/_0754_`` (INVx3) drives ``ld_data[484]`` of six tiles
  from x = 12 to 163 um, 368.7 ps at its output and up to 467 ps at the
  far tile pins.
- Setup. ``rsp_data[38]`` passes two HB4xp67 hold cells (123 and 116 ps
  at SS) that the first round's hold repair put in, while its hold slack
  at FF is 69.0 ps. The first round's estimate read +5.3 ps where sign-off
  reads -1.7 ps, and a clock net compared in both SPEFs was the same. The gap was not
  traced. One difference is that sign-off reads the kit's sequential
  libraries with the ``when`` conditions of the ICG arcs taken out, and the
  flow's sessions keep them.
- Hold. ``u_broadcast_centre/out_data[462]`` launches 130 ps earlier than
  the east copy captures, and the first round repaired hold with only 5 ps
  of margin, which the route took.

Fix
---

The stage extracts in a session at TT alone and moves each clock leaf
driver that has a register over 55 ps, and stands more than 10 um from
them, to the middle of its registers. In the repair session at SS and FF
it then sizes up, one drive step a round for four rounds, the driver of
every net with a cell pin over 290 ps at SS. It sizes for setup with a
margin of 15 ps, repairs hold with a margin of 8 ps while keeping 10 ps of
setup, and routes the changed nets and those of abutting cells again.

The tiles' and SRAMs' pins are left out of the slew search, since their
views set no limit. With them in, 1,226 drivers were over 290 ps and 831
were left after four rounds, on the long nets into the tiles.

First try
---------

The first try repaired hold with a 15 ps margin. It inserted 1,754 delay
cells on 1,950 endpoints, and the incremental route began with 21,207
violations after its first iteration and 1,721 after the second. At the
start of the third iteration the router stopped twice, about 50 minutes
apart::

  [ERROR DRT-1231] Pin u_results/gen_bank\[1\].gen_lane\[0\].u_ram/u_ram/rd_out[38] does not have access point
  [ERROR DRT-1231] Pin u_results/gen_bank\[1\].gen_lane\[0\].u_ram/u_ram/rd_out[39] does not have access point

The stage dropped the wires of one net each time, so the next pin of the
same SRAM stopped it again. It was stopped after the second. The stage
now drops the wires of every net of the cell or SRAM whose pin has no
access point, and the hold margin is 8 ps.

The second try, with these changes, was stopped by the kernel's
out-of-memory killer 7 minutes into the first iteration of its route::

  Out of memory: Killed process 17925 (openroad.bin) total-vm:31215164kB, anon-rss:30000268kB

A sign-off run of the previous layout and a trial placement of the top
ran beside it on the 47 GB machine. The third try ran with only that
sign-off run beside it.

Repair
------

From ``6_4_close.rpt`` of the third try, whose repairs were the same as the
second's::

  clock_pins_over_60ps_typical_before 15
  clock_drivers_moved 5
  slew_drivers_round_1 183
  slew_drivers_sized 194
  slew_drivers_left 5
  setup_wns_sizing_slow_ps 5.3 to 15.1
  hold_wns_repaired_slow_ps 10.7
  setup_wns_repaired_slow_ps 15.1
  hold_wns_repaired_fast_ps 0.6
  cells_inserted 102
  cells_changed 313
  nets_rerouted 1103

Hold repair could not reach its margin on the ``rsp_data`` inputs into
``u_stage/return_data`` (``RSZ-0064``), whose window between the input
delays at SS and FF is narrow, and stopped at +0.6 ps at FF there.

Route and swaps
---------------

The incremental route ended clean after 7 iterations in 59 min 6 s, with
11,848, 906, 563, 43, 20, 20 and 0 violations, and a peak of 31.9 GB. On
its extraction the stage read::

  route_violations 0
  hold_wns_routed_slow_ps 6.5
  setup_wns_routed_slow_ps 12.6
  hold_wns_routed_fast_ps -5.1
  setup_wns_routed_fast_ps 165.5

The two hold misses at FF were ``u_dispatcher/owner[5]`` and
``u_fetch/remaining[16]``, the second a register of a moved clock leaf.
The threshold swaps took both flops from LVT to RVT::

  eco timing: before setup 12.6 ps, hold -5.1 ps
  eco timing: after setup 12.6 ps, hold 0.2 ps

The whole stage, from its extraction to the swapped database, took 75
minutes.
