r02: retiming stages at the top and the compare at the bucket read pins
=======================================================================

Run r01 left two causes of lost time. At the top, repeated M6 and M7 wire reached about 65 ps per
100 um, so the update bus (about 690 um to ``u_pipe3``) and the ``hdr_slot`` copy (about 880 um)
could not reach the partitions within their 420 ps input budget on a routed design. In the
partition, the two result pairs and the two bucket pairs sit about 45 um apart with their read pins
on the outer edges, and no layer from M2 to M5 crosses an SRAM sideways, so every gate that merged
the two pairs' outputs sent them through the spine and back. The trial route showed 35 to 61 fF
unbuffered wires with about 220 um of detour on those nets.

Fixes, each kept only when placement and trial routes showed the gain:

- the top: one register stage per partition on the update bus, the ready and busy replies, the
  count events, the partition reset and the ``hdr_slot`` copy (``sav_channel_stage``), placed by
  ``flow/channel_stages.tcl`` in the channel just north of its partition; the apply engine's wait
  grows from six to eight cycles and the ``hdr_slot`` copies are launched a cycle early, so every
  bound of the interface still holds;
- the partition's update, reset, ``hdr_slot`` and count pins: budget 250 ps instead of 420 and 400,
  since the stage sits next to them;
- the partition: each result pair selects its own slot at its read pins, each bucket pair runs its
  five entry compares in the read cycle and registers only the per-entry flags, the compare inputs
  are copied per pair, and the update entry register has a west and an east copy.

.. list-table::
   :header-rows: 1

   * - run
     - ``sav_pipe`` placement WNS / TNS
     - ``sav_pipe`` trial routes WNS / TNS
     - ``sav_top`` placement WNS / TNS
     - ``sav_top`` trial routes WNS / TNS
   * - r01 (RTL e8f7533)
     - -20.2 / -23.6 ps
     - -54.1 / -263 ps
     - +30.4 / 0 ps
     - +26.6 / 0 ps
   * - r02 (partition RTL fb27ef7, top RTL a9fa84f)
     - +37.2 / 0 ps
     - +40.5 / 0 ps
     - +38.0 / 0 ps
     - +46.5 / 0 ps

The worst paths left in the partition are the lane pick to the result address (+37.2 ps), the update
row through the overlay compare to ``upd_busy`` (+38.4 ps) and the level-11 count to the best route
index (+50.8 ps, 457 ps of logic). Two runs of one netlist in different folders differed by up to
14 ps at placement, so single figures carry that spread. The partition's trial global route of r02
ended with 1,380 overflowing gcell edges over bucket SRAMs 1 and 2, which the routing stage has to
clear. Hold was read with ideal clocks only.
