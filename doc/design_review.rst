=============
Design review
=============

Before design work, the plan was reviewed against the requirements alone.
Each finding below is a concrete case that fails in the plan as it stood,
with the fix now in the specification and the run that covers it. Findings
DR-15 to DR-18 come from a second review of the fixed plan. Runs named
``+test=...`` are runs of the testbench ``rtu_tb``. A named fault brings the
case back in a copy of the RTL (``tests/faults/NAME.patch``), and sign-off
requires the first run of its row to fail with it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Ray P of node A finds its bin closed by the ray ahead of it and takes
       free bin 9 in cycle 5, while ray Q of node B, one cycle behind, has
       already picked bin 9 in cycle 4. Bin 9 then holds rays of two nodes.
     - critical
     - Only cycle 5 takes bins from the free map. Cycle 4 passes a
       candidate or a miss, and a ray in cycle 4 with the node of the ray in
       cycle 5 takes the bin that ray ends with.
     - ``+test=bins``, fault ``dr1_free_bin_taken_twice``
   * - DR-2
     - Bin 5 is freed and reopened for node C, but a directory way still maps
       node A to bin 5, and a ray of A joins C's bundle. The same happens after
       a core reset or BIST, because the valid bits were in the SRAM.
     - critical
     - The 128 directory valid bits are registers, cleared by the core reset
       and at the end of BIST. A hit counts only if its bin is open and
       holds the ray's node.
     - ``+test=bins``, ``+test=bist``, four-state reset simulation, fault
       ``dr2_hit_without_node``
   * - DR-3
     - Two slices miss two nodes of one set, and each fill writes back the
       tag row that it read before the other fill, which leaves one way with
       one node's data under another node's tag.
     - critical
     - A fill reads the tag row and writes it back with only its own way
       changed, and lookups to the set wait meanwhile.
     - ``+test=cache``, fault ``dr3_fill_drops_other_tag``
   * - DR-4
     - A lookup merges with a miss register in the cycle in which its fill is
       written. The register is freed with the fill, nothing replays the
       merged slice, and it waits forever.
     - critical
     - No lookup reads the SRAMs while a fill holds them, so every merge is
       recorded before the fill's write cycle, and the write sends all merged
       requesters back to lookup.
     - ``+test=cache``, fault ``dr4_merge_in_fill_cycle``
   * - DR-5
     - A bin with 15 rays reaches its age limit in the cycle in which the 16th
       ray closes it. It is queued twice, and each of its rays gets two
       results, or, with one push port, one of two closes in a cycle is lost.
     - high
     - Closed bins enter a ready set of one bit per bin, which takes a close
       and an eviction in one cycle, and an eviction never takes the bin that
       cycle 5 holds.
     - ``+test=age`` (age limit 1), fault ``dr5_close_lost_to_eviction``
   * - DR-6
     - A slot freed when its ray retires inside the slice is dealt to a new
       ray while the retirement still waits for ``ret_ready``, so the old
       hit leaves under the new ray's ID.
     - high
     - A slot stays in use until its retirement is taken at the port.
     - ``+test=backpressure``, fault ``dr6_slot_freed_at_pop``
   * - DR-7
     - A fill open at a core reset returns after it and is taken as the
       answer to a new read with the same ARID. Results of old beats are
       applied to new rays in the same slots, and the reset drops ARVALID
       before ARREADY.
     - high
     - The fill and result counts and the AR handshake are cleared only when
       both resets are asserted. After a core reset, fills and results are
       dropped until the counts reach zero, and nothing new is sent before.
     - ``+test=core_reset``, fault ``dr7_fill_count_core_reset``
   * - DR-8
     - A core reset clears the acknowledge of a ring write around the cycle in
       which the ring samples it. The write is then reported done though
       cleared, or repeated. An access during the reset is never acknowledged
       and the ring node hangs.
     - high
     - A sticky core-in-reset flag in the ring domain, set through a reset
       synchronizer of its own from the raw ``rst_n``, ends every access to a
       core register at once with an error. The core side acts on a request
       only after seeing it low since its reset.
     - ``+test=ring``, ``+test=core_reset``, fault
       ``dr8_access_kept_through_core_reset``
   * - DR-9
     - The plan's registers come to about 10,600 flops per slice (3,900 um2
       as scan flops), while 140 x 120 um at 54% with 5,009 um2 of macros
       leaves 4,063 um2 for all standard cells.
     - high
     - The specification carries the register inventory and derives the
       slice outline from 54% utilization and the top outline around the
       slices. ``BINS`` and the outlines are set from the first synthesis.
     - sign-off of both levels (size, placement)
   * - DR-10
     - IR drop was to be judged at the workload's average power, which
       includes filling and draining, with equal SRAM energies, and shift
       was not analyzed. A layout that just met would reach about 3.3% at
       1.25 times peak.
     - high
     - Power is taken over the full-bins window with the specified SRAM power
       per macro. The limits are 0.4% in the slice and 2.0% in the top at
       the measured power, and shift is analyzed too.
     - sign-off of both levels (IR), IR run in shift
   * - DR-11
     - Every beat reserved a retirement entry, which allowed at most 32 rays
       per slice in flight, and four tests per cycle needed an intersection
       latency under 27 cycles. Leaf bursts lowered the limit further.
     - medium
     - Only a beat that can retire its ray reserves an entry, and the
       intersection latency is specified as 8 to 24 cycles.
     - ``+test=workload``, ``+test=backpressure``
   * - DR-12
     - One top clock multiplexer cannot give ``scan_clk0`` to both the core
       and the ring tree, so the ring registers would shift on ``ring_clk`` or
       stay off the chains, and would capture on ``ring_clk``.
     - medium
     - A second multiplexer on the ring tree takes the core tree's output in
       test mode, which gives ``scan_clk0`` in shift and ``clk`` in capture.
       The ring registers have their own chain, and both top trees are
       balanced against slice 0.
     - scan shift simulation, capture timing in sign-off, flat shift-skew
       check
   * - DR-13
     - Macro pins sit on the left edge on M4, so lining both slice edges with
       macros closes the port edge (about 500 pins) to M4, and the node data
       SRAMs covered the port edges of slices 0 and 2.
     - medium
     - Slice macros stand in facing pairs with the south and port edges
       free, and the node SRAMs sit at the north end of the center column.
     - floorplan check (the placed slice in CI, both levels placed and
       routed in ``make signoff``), placed congestion map
   * - DR-14
     - The requirements give a 96-bit retirement, the unit's has 76 data
       bits.
     - medium
     - None. The ray port has no ID field, so the unit assigns a 10-bit ID
       and reports it on ``ray_id``. A 96-bit record would carry 20
       constant bits.
     - scoreboard matching by ID in every run
   * - DR-15
     - Three slices miss three nodes of one set. A later fill evicts an
       earlier one before its slice replays, the replay misses again, and
       with four slices the misses can evict each other without end, so the
       node cache hangs.
     - critical
     - Each fill answers the requester that issued its read directly from
       the fill data. Merged requesters go back to lookup, and a replay that
       misses becomes a fresh miss.
     - ``+test=cache`` (three and four misses on one set), fault
       ``dr15_fill_replays_owner``
   * - DR-16
     - An asynchronous reset assertion reaches the inputs of the counts that
       survive a core reset with no setup time, so a count can be corrupted
       and the drain after the reset ends too early or never.
     - high
     - Two plain flops follow each reset synchronizer, and all synchronous
       resets come from the second. Assertion then also falls on a clock edge.
     - ``+test=core_reset``, sign-off timing and crossings, fault
       ``dr16_reset_asserts_off_edge``
   * - DR-17
     - After BIST, the node cache valid bits still mark rows that the March
       patterns wrote, so a lookup can hit a pattern and return it as a node.
     - high
     - The node cache valid bits are cleared at the end of BIST, as the
       directories' are.
     - ``+test=bist`` (traffic, BIST, traffic), fault
       ``dr17_cache_valid_after_bist``
   * - DR-18
     - The power plan gave each rail its own 50 um bump array, which doubles
       the bumps that the unit asks of the chip.
     - medium
     - One 50 um array over the unit, shared by VDD and VSS in alternation.
       With half the bumps the top's 1.6 um M8 and M9 straps dropped 2.96%
       on VSS, so the mesh now runs 2 um straps at 6.25 um, two under each
       pad.
     - top sign-off IR with sources at the shared array (0.81%, run R9), IR
       run in both cases
