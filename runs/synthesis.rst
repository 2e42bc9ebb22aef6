Synthesis cell counts
=====================

Both levels are mapped by Yosys (read_slang front end, Kogge-Stone carry
map, ABC with a delay script, no full adder cells) to the SS libraries,
flops to LVT DFFHQNx1, logic to LVT and RVT. SLVT is left to timing repair. The lane is synthesized alone
and the top with ``rrx_lane`` as a black box. Counts are standard cells after
mapping, without taps, port buffers or repair.

========== ========== ========= ========= ========= ============ =========
level      cells      flops     LVT       RVT       SLVT         macros
========== ========== ========= ========= ========= ============ =========
rrx_lane   26,355     4,578     14,583    11,772    0            4 SRAMs
rrx_top    9,082      944       3,583     5,499     0            8 lanes
========== ========== ========= ========= ========= ============ =========

The top's count is at eight lanes. Its flops include the four reset
synchronizer stages with an asynchronous clear (DFFASRHQNx1), which stay out
of the scan chains with the synchronizers' two clocked stages each.

Totals by lane count, synthesized cells:

=========== ========== =========
NUM_LANES   cells      SRAMs
=========== ========== =========
6           167,212    24
7           193,567    28
8           219,922    32
=========== ========== =========

Eight lanes come nearest the planned 215,000 cells (2.3% above). After
placement the lane holds 33,234 cells, of which 2,848 are taps and end caps,
869 port buffers and the rest repair buffers.

No cell that the kit update bans is mapped: SLVT below x1 drive and AOI or
OAI gates with four or more inputs are excluded by dont_use at every stage.
