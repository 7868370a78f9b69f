r17: release 1.2, short reset pulses and derated SRAM checks
=============================================================

Two faults of the top's reset handling and one of the constraints led to this release. A pulse of
``s_axi_aresetn`` shorter than four ``s_axi_aclk`` edges reached the slave's logic only after it
had ended, and then for two edges: a transfer raised right after the release was taken at the 2nd
edge and lost in the reset, and a response from before the reset was given after it. A short
``rst_n`` pulse let the core side decode a request that the slave then ended with SLVERR, so the
write took effect and could clear ``reset_seen``. The SRAMs' setup and hold checks carried no
derate, since ``-cell_delay`` scales only their delay arcs.

Mend and tests
--------------

The bench run ``short_reset`` (commit c3684ae, later folded into ``axi_reset`` in d68d141, since
sign-off takes twelve runs at most) pulses both resets for 50 ps and for one to three ``clk``
cycles. On the RTL before the mend it failed with 157 errors, for example::

    s_axi_aresetn low 50 ps, released 20 ps before an s_axi_aclk edge: AR handshake at R+2, before R+5
    s_axi_aresetn low 50 ps, released 20 ps before an s_axi_aclk edge: read of 0000 accepted at R+2 not answered by R+64
    write response valid high at edge F+1 (R+1)
    read of 0004 returned 00000000, expected 00000004

Commit 9627f4e mends the top: the AXI synchronizer's last cleared stage holds ``s_axi_bvalid`` and
``s_axi_rvalid`` low from the fall, each ready rises one edge after its valid is seen, the core
side takes the AXI reset from the slave's synchronizer through one ``clk`` register, a write
command met by that reset has no effect, and the core starts a request only after initialization
and while the slave waits for it. Every run passes on it, among them 36 COMMITs met by an AXI pulse
(24 applied whole, 12 discarded whole). Sign-off's crossings check passes the new structure. Its
mutant check of the top leaves one new survivor, WVALID stuck at 1 in the W handshake, which only a
master that breaks AXI could show (``tb/README.rst``).

Commit 1f01e01 derates the SRAMs' and register files' setup and hold times by 10% with
``-cell_check``, so their checks read 55 ps at both corners.

Layout
------

With the checks derated, the routed partition missed setup by 0.7 ps (-0.66 ps in sign-off) on one
write-data net of the update bus, from ``u_update.write_data[57]`` through a ``BUFx10`` to ten level
SRAMs of both lanes, 950 ps of slew at the far pins. Global routing's estimates had read it about
30 ps faster. A timing ECO stage on the routed partition (``flow/pipe_eco.tcl``, commit 024796d)
resized one cell and rerouted two nets: +11.3 / +10.3 ps in the flow and in sign-off. A first
version also ran hold repair there and added 361 delay cells on paths with 9 ps to spare, and was
dropped.

The top then read hold at FF -7.9 ps on ``hdr_valid[6]`` in its own reports, +0.2 ps in flat timing
and -0.4 ps in sign-off, with +12.5 ps in its header stage. Both the header stage and the reports
timed both corners in one session, where the budget helper picks one reference register for both,
while sign-off and flat timing time one corner a session. The header stage now takes the slow
corner's reference for setup and the fast corner's for hold (commit 9a21b65), and the routed
reports are written one corner a session (``flow/routed_timing.tcl``, commit a6d60a4). The header
stage then read flat timing's figures and changed the flavors of 570 cells::

    header: 584 inputs, worst setup -20.6 ps and hold 2.2 ps in flat timing, 502 under 10.0 ps
    header: 570 cells of another flavor, worst setup 4.0 ps and hold 2.3 ps in flat timing

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started at 08:51 on a clean checkout of commit
3542e9e, with the specification lock beside it, and rebuilt both levels and both revisions to GDS
by 09:14. The final DEFs (SHA-256, first 16 digits) equal those of the development build::

    49fc8ca547e30837  build/sav_pipe/final/sav_pipe.def
    875ac11ea6af86c2  build/eco/sav_pipe/final/sav_pipe.def
    bef1827cfb9621fe  build/sav_top/final/sav_top.def

The revision's flow mapped 11 gates onto the partition and removed 3 (``eco: 11 gates added, 12
used as they are``). The partitions' sign-offs and the own checks then ran side by side::

    SIGNOFF PASS sav_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
            setup/func/SS: 0.011285 ns, u_update.write_data[57] to lane[1].u_lane.level[5].u_level.u_sram.u_macro/wd_in[57]
            hold/func/FF: 0.010275 ns, tail_address[40] to u_bucket_pick.select_address[44]
            drop/VDD: 0.19543 %, drop/VSS: 0.20671 % (at most 0.5)
    SIGNOFF FAIL sav_pipe_eco (not signed off): 28 passed; failed: frozen
            fail placement: 3 changes: _25026_ (removed), _25033_ (removed), _25034_ (removed)
            fail listed: 7 frozen.except names that match no change: _24999_, _25003_, ...

The revision's exceptions still named the gates that its stage had removed from the netlist of the
old constraints. Commit f84ad23 names the three of this netlist, and the revision's partition was
signed off again on the same build::

    SIGNOFF PASS sav_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base top's sign-off then failed its design item (``bench/runs: 13 runs (at most 12)``) and was
stopped. Commit d68d141 folds the short-pulse cases into ``axi_reset``, and both tops were signed off
on the same build from 10:11 (``make signoff-tops SIGNOFF_FLAGS=--record``).

::

    SIGNOFF PASS sav_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
            setup/func/SS: 0.00333 ns (at least 0), hdr_key[358] to u_pipe2/hdr_key[70]
            hold/func/FF: 0.001734 ns (at least 0), hdr_valid[6] to u_pipe3/hdr_valid[0]
            drop/VDD: 2.237 % (at most 2.5), 15.7 mV at clock_macro_buffer_11 (366.012, 998.19)
            drop/VSS: 2.2261 % (at most 2.5), 15.6 mV at u_pipe3 (205.066, 119.069)
            slew/func/TT: 36.728 ps (at most 60)
    SIGNOFF OPEN sav_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
            setup/func/SS: 0.00333 ns, hold/func/FF: 0.001734 ns, as the base top

The revision's top stays open on frozen alone, with the same message as in every release since r09
(``frozen.start is the final layout itself``); ``make check-eco-top`` finds its DEF equal to the
base top's.
The base top took 71 minutes and the revision's top 70. Its worst setup and hold are both on the header window, which flat
timing reads at +4.0 and +2.3 ps.

Every own check passed but one::

    equiv sav_pipe: equivalent (exit 0) in 11 s on build/eco/sav_pipe/final/sav_pipe.v
    check-eco-top: the revision's top def equals the base
    SCAN PASS: 8 chains, 1081 cycles at 100 MHz
    SCAN PASS: 34 chains, 3099 cycles at 100 MHz
    layout_top     384 headers, 384 verdicts XCHECK PASS
    flat final func slow setup: wns 4.0 ps, tns 0.0 ps
    flat final func fast hold: wns 2.3 ps, tns 0.0 ps
    flat final shift slow setup: wns 688.7 ps, tns 0.0 ps
    flat final shift fast hold: wns 2.3 ps, tns 0.0 ps
    FLAT TIMING PASS
    VIEW AGAINST FLAT PASS: no port reads more than 2.0 ps better through a view
    FAIL top_view hold at FF scan_in[22]: 2.6 ps better than flat
    VIEW AGAINST FLAT FAIL: 4 ports read more than 2.0 ps better through a view
    PASS: SLVT 14.0% of 33375 cells, limit 35% (L 1831, R 26862, SL 4682; 33 macros, 799054 fill and tap cells left out)
    PASS: SLVT 28.4% of 21706 cells, limit 35% (L 2735, R 12817, SL 6154; 14 macros, 1790127 fill and tap cells left out)

The failing check is mode shift through the top's own view: the chains of ``u_pipe2``
(``scan_in[16]`` to ``scan_in[23]``) read hold 0.9 to 2.6 ps better than flat, four of them over the
check's 2 ps, with 112 to 146 ps of slack. The partitions' views read them within 0.1 ps. Its cause
was not found, and it stands in ``signoff/pending``. Mode func passes (pipe 0's header inputs within
0.1 ps). The own bench ran with the thirteen runs of 3542e9e; the twelve of d68d141 pass on the
development build.

SRAM checks
-----------

Every path into an SRAM or register file rests on their typical-only views, so its figure is an
estimate. The worst such paths in the routed reports of this build, one corner a session::

    sav_pipe setup  lane[1].u_lane.level[5].u_level.u_sram.u_macro/wd_in[57]   +11.3 ps
    sav_pipe hold   u_action.u_sram.u_macro/wd_in[1]                            +16.8 ps
    sav_top  setup  u_journal.u_fields.u_macro/ce_in                            +18.5 ps
    sav_top  hold   u_counters.g_pipe[3].u_counter.g_bank[0].u_regfile.u_macro/wen_in  +84.7 ps

Not run
-------

Neither partition nor the top ran with ``--release``, for lack of time after the restarted tops.
