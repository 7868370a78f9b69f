r15: the header window's cause, and lane inputs that take their own hold delay
==============================================================================

Run r14 showed that the header capture flops inside the partition sit within 8 ps of its mean clock
latency, 2 to 6 cells and 21 to 40 um from their pins, so none of those causes narrows the window of
an ``hdr_valid`` input. This run takes the window apart path by path and tries a fix in the partition's
flow. The fix stood on branch ``lane-input-hold`` (commits 2a68d8e and c4f0710), which this
repository no longer holds, and is not in release 1.1: the top built on it first missed timing elsewhere, and once that was mended the header inputs
still missed the aim on hold (below).

Cause
-----

Flat timing of the r14 build, every header input of the four pipes, worst of each side (from
``make view-against-flat``'s flat sessions)::

    hdr_valid[5]   setup at SS  +7.1 ps   into u_pipe2/upd_error
    hdr_valid[5]   hold at FF   +2.3 ps   into u_pipe2/lane[1].u_lane.occupied[0]
    hdr_key[*]     setup at SS at least +11.1 ps, hold at FF at least +10.7 ps

Only ``hdr_valid`` is narrow. Its setup path at SS, from the top's port::

    280.0   input budget
     40.5   two hold cells of the top on the port net (hold9872, hold9873)
     28.7   the top's port buffer
     37.3   the partition's port buffer
     85.3   AO32 and AND3 of the phase check (upd_error <= |(hdr_valid & hdr_slot[1] & ...))
     85.4   two hold cells inside the partition on upd_error's D net (hold13366, hold13367)

The two hold cells on ``upd_error``'s D net serve the short ``hdr_slot`` paths: the worst hold path into
the flag comes from ``hdr_slot[1]`` through two cells and reads +20.9 ps at FF with the two hold cells,
which add 34.5 ps there, against the partition's hold margin of 15 ps. The repair buffers the net nearest the endpoint, after the AND3 that joins
``hdr_valid`` and ``hdr_slot``, so every ``hdr_valid`` path to the flag carried 85 ps at SS that its
own hold never asked for. Each lane's ``occupied`` flag had one hold cell on its D net as well. Partition
alone, r14 build (SS setup, FF hold, against the partition's own budgets)::

    port          setup   hold   hold cells on its paths
    hdr_valid[0]   87.2   23.4   hold13366 hold13367 (upd_error), hold12829 (occupied, lane 0)
    hdr_valid[1]   92.3   18.3   hold13366 hold13367 (upd_error), hold13053 (occupied, lane 1)
    hdr_slot[0]   128.7   19.1   the same three
    hdr_slot[1]   181.9   18.4   the same three

The rest of the window goes to the clock: at SS the capture flop's clock arrives 105 ps before the top's
reference register with derates, and at FF 76 ps after it. Both lie outside the partition.

Fix tried
---------

The partition's clock tree stage gives ``hdr_valid`` and ``hdr_slot`` their hold delay on their own
nets, behind the port buffer and ahead of their fanout, before the hold repair runs
(``input_hold_ports`` and ``input_hold_margin`` 30 ps in ``flow/sav_pipe.settings.tcl``, the step in
``flow/cts.tcl``). The same commit takes out the top's header gaps of r09 and r10 (12 ps setup,
25 ps hold, and 15 ps of hold for the partition's tree), which were measured on views without
variation and no longer hold since r14.

Both levels were built from commit c3f01f4 plus these changes, partition at ``THREADS=8`` and top at
``THREADS=6``. The top's floor for detailed routing was lowered to -80 ps for this run alone, so that
its end could be read; the branch keeps -35.

Partition::

    input hold: hdr_valid[1] from 3.4 to 37.0 ps at the fast corner with 3 buffers
    input hold: hdr_valid[0] from -0.5 to 33.0 ps at the fast corner with 3 buffers
    input hold: hdr_slot[1] from -10.3 to 34.4 ps at the fast corner with 4 buffers
    input hold: hdr_slot[0] from 3.7 to 37.2 ps at the fast corner with 3 buffers

    port          setup   hold   hold cells on its paths
    hdr_valid[0]   93.9   26.9   none
    hdr_valid[1]   91.2   28.8   none
    hdr_slot[0]   108.7   32.9   none
    hdr_slot[1]   115.0   29.9   none

The flow's own extraction read the partition at +22.8 ps setup and +12.9 ps hold (level 11's counter
into the best index of lane 0), against +40.5 and +12.6 in r13; no sign-off ran on it.

Top, the header stage in flat timing (``9_header_flat.log``)::

    header: 584 inputs, worst setup -4.3 ps and hold 15.4 ps in flat timing, 198 under 10.0 ps
    header: hdr_valid[5] SL/R/R to SL/L/L, setup 2.5 to 16.0 ps and hold 20.9 to 17.0 ps
    header: 400 cells of another flavor, worst setup 10.0 ps and hold 14.9 ps in flat timing

So each ``hdr_valid`` input now has about 33 ps between setup and hold, against about 9 ps in r14, and
the header inputs meet the aim of +10 ps setup and +5 ps hold in flat timing. The header stage still
settles them: the eco's own flavor estimate through the views left 198 inputs with setup under 10 ps
and hold to spare.

The top as a whole did not close:

    global route   -58.8 ps   scan_out[2] of u_pipe0 (-55.6), u_apply.bus_data into
                              g_channel[3].g_stage[0] (-49.7 to -31.5)
    final          -18.8 ps   u_apply.holdoff[6] into u_journal.u_fields ce_in; scan_out[2] -7.1
                   +4.5 ps hold

None of these paths touches a header input. The new views changed the top's synthesis and placement,
and the top's three weakest path families came out 40 to 50 ps worse than in r13, where global route
read -7.5 ps:

- ``scan_out`` of ``u_pipe0`` crosses the die to the south edge on a token 10 ps budget. In mode
  ``func`` the partition holds it low behind its ``scan_en`` gate, so flat timing times no path to it,
  but the partition's view carries a clock-to-output arc for it (581 ps at SS, no condition), so the top
  times one.
- The update bus into the channel stage of pipe 3 launches behind the bus gate's clock pads, 81 ps after
  the stage's clock at SS with derates, over about 640 ps of wire and buffers.
- The journal SRAMs' enables are launched by registers padded to the partitions' mean, about 330 ps
  after the SRAMs' own clock.

The same run at ``THREADS=8`` with the floor of -35 ps stopped at the same -58.8 ps.

Second step: scan_out in mode func
----------------------------------

The top's global-route repair stops early once its worst end misses by more than 8% of the period
(``RSZ-9962``). After sizing, ``scan_out[2]`` still missed by 78.9 ps, so the repair gave up and left
the update bus paths at -50 ps as well; in r13 the same end missed by 38.9 ps after sizing, and the
repair went on to -12.6. That end is a path that does not exist in mode ``func``: flat timing times no
path to any ``scan_out``, and only the view's arc makes one.

Commit c4f0710 on the branch takes setup to ``scan_out`` as false in mode ``func``, with its reason in
``constraints/sav_top.func.sdc``. Flat timing proves it: with ``CONSTANT_PORTS`` it fails when mode
``func`` times any path to those ports, and it did fail on constraints without the ``scan_en`` case
(``mode func times a path to 34 ports it takes as constant``), which also showed that the top's own two
chains end in such a gate. The same commit makes the header stage count the port budgets from the top's
own registers, as flat timing does; until then the stage read ``hdr_valid[2]`` at +7.7 ps of hold where
flat timing read +0.1 ps.

The top at ``THREADS=8`` on the same partition::

    global route   +10.4 ps setup, +8.0 ps hold (the flow's figures)
    final          +13.1 ps setup, +0.4 ps hold (hdr_valid[2] into u_pipe1)
    header stage   584 inputs, worst setup -2.1 ps and hold 0.2 ps, 333 under 10.0 ps;
                   317 cells of another flavor, worst setup 8.4 ps and hold 0.2 ps
    flat timing    func: setup +6.0 ps at SS, hold +0.1 ps at FF; shift: +694.0 / +0.1 ps
                   constant: no path reaches 34 ports of scan_out[*] in mode func
                   FLAT TIMING PASS

So the top closes on the new partition, but the aim on the header inputs is not met: ``hdr_valid[2]``
has 32 ps of setup and 0.1 ps of hold, and neither the flavors of its single top cell nor the eco's hold
cells, which it gives a header input only with 71 ps of setup to spare, move it.

Next
----

The ECO's header step needs to spend the window that the partition now leaves: a delay cell where setup
keeps the aim after it (10 ps), instead of the eco's setup margin plus a cell (71 ps). Then both levels
and both revisions are signed off again. No sign-off configuration ran on any build of this record.
