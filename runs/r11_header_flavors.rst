r11: header inputs settled in flat timing
=========================================

The release run r10 passed the base levels' sign-off, but flat timing missed setup by 12.3 ps and hold
by 0.3 ps on ``hdr_valid`` inputs. This record covers the fix, two stages of the top's timing ECO, and
the release run on commit 7d41f0a.

Cause
-----

Each ``hdr_valid`` input has a window of a few picoseconds inside the partition, between its setup into
``upd_error`` and its hold into the lane's ``occupied`` flag (``r10_clock_groups.rst``). The partition's
views leave out its own derate, so the top's flow reads header inputs 8 to 14 ps better in setup and
23 to 27 ps better in hold than flat timing does, and its repair cannot see where in that window an
input stands. The window moves with the flavors of the top's cells on the input: an input buffer of
the regular flavor takes about 17 ps more than the SLVT one at SS and about 4 ps more at FF, so a flavor
change shifts setup against hold by about four to one, and widens or narrows the window itself.

Fix
---

Two steps in the top's timing ECO stage:

- Before the ECO's repairs, an estimate on the views: a header input whose setup or hold, less the
  measured gap, is under 10 ps gets its input buffer in the flavor that lengthens the shorter side,
  judged again on the route's parasitics, which the flow's session loses for a cell of another master.
  In this run it gave 234 input buffers the regular flavor (hold), none the SLVT one, and took none back.
  On its own (commit 05a2ad9, whose release run was stopped at sign-off) flat timing then read setup
  -9.2 ps and hold +2.6 ps.
- After the ECO's extraction, ``flow/header_flat.tcl`` times the top's netlist with the partition's in
  each ``u_pipe`` instance and both levels' routed parasitics at SS and FF, as flat timing does. For
  every header input under 10 ps of setup or hold it tries each top cell between the port and the
  partition's pin in each flavor, picks the flavors that leave the shorter side longest, applies them
  and keeps them only where the port's own slack got better. Only that port's paths go through those
  cells. ``flow/header_apply.tcl`` then swaps the same masters in the top's database; the flavors of a
  cell share its outline and pins, so placement, wires and parasitics stay as they are.

From the stage's log in this run::

    header: 584 inputs, worst setup -10.8 ps and hold 1.8 ps in flat timing, 151 under 10.0 ps
    header: hdr_valid[7] R/R to R/SL, setup -10.8 to 5.5 ps and hold 8.0 to 4.1 ps
    header: hdr_valid[5] R/R to R/SL, setup -9.9 to 6.5 ps and hold 6.9 to 3.0 ps
    header: hdr_valid[3] R/R to SL/R, setup -6.4 to 10.3 ps and hold 10.6 to 6.6 ps
    header: hdr_valid[0] kept, setup 25.8 ps and hold 1.8 ps, 1 cells
    header: 120 cells of another flavor, worst setup 5.1 ps and hold 1.8 ps in flat timing

The stage's session holds both corners, and its worst figures read 1.6 ps of setup and 0.8 ps of hold
under flat timing's, which loads one corner a session (+5.1 and +1.8 ps here against +6.7 and +2.6 ps
on the same database).

Release run
-----------

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit 7d41f0a rebuilt both
levels and both revisions to GDS and ran the configurations and the project's own checks. The flow
stages took 1 h 15 min and the top's sign-off 2 h 34 min. A ``signoff run --release`` of ``sav_pipe``
was started beside it, and the machine ran out of memory: the kernel stopped the sign-off of
``sav_top_eco`` after its grid group, so ``make signoff`` ended in an error, and that configuration's
rows in ``runs/signoff.csv`` are still those of r10. Its sign-off was started again on the same build,
alone with a ``--release`` run of ``sav_top``; neither had ended when this record was written. Excerpts::

    SIGNOFF PASS sav_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sav_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sav_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sav_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (--release)
            setup/func/SS: 0.022113 ns (at least 0), u_apply.ready_seen[2]$_SDFF_PP0_/QN to u_journal.u_fields.u_macro/ce_in
            hold/func/FF: 0.002646 ns (at least 0), s_axi_wdata[7] to u_axi_slave.write_data[7]$_DFF_P_/D
            slew/func/TT: 32.991 ps (at most 60), u_counters.g_pipe[3].u_counter.stored[3]$_DFF_P_/CLK; 0 of 2967 pins over
            drop/VDD: 2.397 % (at most 2.5), 16.8 mV at clock_macro_buffer_11 (366.012, 998.19)
            drop/VSS: 2.2274 % (at most 2.5), 15.6 mV at u_pipe3 (205.066, 119.069)
    flat final slow setup: wns 6.7 ps, tns 0.0 ps
    flat final fast hold: wns 2.6 ps, tns 0.0 ps
    FLAT TIMING PASS

Every own check passed: scan shift of both levels, four-state runs, equivalence of both levels and of
the revision, flat timing, the floorplan and scan targets (utilization 61.5%, channels 10.26 um) and the
SLVT share (7.1% at each level, placed). The top's flow read +19.7 ps of setup and +3.5 ps of hold
after the timing ECO, whose stages left 2,678 cells new or changed.

.. image:: images/r11_sav_top_route.png

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - this run
   * - flat timing, setup at SS / hold at FF
     - -12.3 / -0.3 ps
     - +6.7 / +2.6 ps
   * - top setup at SS / hold at FF (sign-off)
     - +13.0 / +2.8 ps
     - +22.1 / +2.6 ps
   * - top drop VDD / VSS (sign-off)
     - 2.40 / 2.23%
     - 2.40 / 2.23%
   * - worst clock pin slew of the top at TT (sign-off)
     - 33.0 ps
     - 33.0 ps
   * - cells new or changed by the top's timing ECO
     - 2,666
     - 2,678, and 120 of another flavor after it

Flat timing passes, and ``signoff/pending`` loses its row. The revision's top keeps its frozen row
from r10 until a sign-off of it ends.

Listed weakness: sign-off's mutants item passes at both levels but reports survivor 105,
``rtl/sav_route_pick.sv:61``, ``bank == 2'(b)`` stuck at 1 in the result bank's SRAM enable. The bench
has no test that kills it yet.
