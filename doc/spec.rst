Witherite-ARE specification
===========================

Witherite-ARE is the FP8 allreduce engine of one 200G port of the training NIC.
It takes peer contributions of FP8 gradients (E4M3 or E5M2, with a power-of-two sender scale on every beat) from a 256-bit ingress stream and adds them into FP32 partial sums in four lanes.
It finds the absolute maximum of each reduced chunk, exchanges that maximum with the fabric on a 40-bit message port, and requantizes the chunk with a new per-tensor scale onto a 256-bit egress stream.
The engine runs at 850 MHz in ASAP7 and sustains 32 elements per cycle (217.6 Gb/s of FP8).
The four lanes are one hardened partition placed four times on a supply that an off-die load switch turns off when no collective runs.
The top stays on and keeps the scales, the amax history and the registers.

The ports, the registers and the outcome of every conflict are specified in *Witherite-ARE interface*.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Placed as
     - Supply
     - Own cells (estimate)
     - Macros
   * - ``are_lane``
     - ``u_lane0`` to ``u_lane3`` in ``are_top``
     - ``VDD_LANE``, switched off-die
     - 26,000 each
     - 8 ``fakeregfile_128x64`` (1R1W, 128 words of 64 bits)
   * - ``are_top``
     - the block
     - ``VDD``, always on
     - 15,000
     - 4 ``fakeram_256x128`` and 1 ``fakeram7_256x32`` (single port)

The engine has about 119,000 placed cells (estimate) and 37 macros.
``VSS`` is common to both levels.

Each lane has eight FP32 adders and takes one beat of eight elements in every cycle.
The requirements accept six to eight adders, but the lane's ports carry one accumulate command per cycle and have no back-pressure, so the lane is built with eight.
The engine's throughput is therefore 4 lanes x 8 elements = 32 elements per cycle.

Data format and chunks
----------------------

An ingress beat carries 32 FP8 codes of one tensor, all of one format (``in_fmt``) and one sender scale (``in_scale``).
Element 8k+i of the beat is in bits 64k+8i+7 to 64k+8i of ``in_data``, and lane k takes bits 64k+63 to 64k.
``in_offset`` is {chunk[12:0], beat[6:0]}, so a tensor has up to 8,192 chunks, and the 8-bit ``in_tensor`` names one of 256 tensors.

A scale is an 8-bit two's-complement exponent e, meaning that a code equals the true value times 2^e.
The accepted range of e is -64 to 63.
Over that range every finite code of both formats dequantizes to an exact FP32 normal number (or zero), and no sum of eight contributions can overflow or become subnormal.

A chunk is 128 consecutive beats of one tensor with one chunk index, which is 4,096 elements or 1,024 in each lane.
A sender pads the final chunk of a tensor to 128 beats.
Each lane holds two sets of sums.
Set s is the four macros 4s to 4s+3, and the macro address is the beat index.
Macro 4s+j holds element pair j of the lane's eight elements, with the FP32 sum of element 2j in bits 31 to 0 and of element 2j+1 in bits 63 to 32.
One address of a set therefore holds the lane's eight sums of one beat.
While one set accumulates a chunk, the other waits for its scale and drains.

The register ``PEERS`` (1 to 8) gives the number of contributions that every beat receives.
The chunk controller keeps a 4-bit contribution counter for each beat of each set (2 x 128 counters), because a count must reach 8.
The counters are cleared when the set is allocated.
The first contribution to a beat writes the dequantized values without reading the set, so nothing clears a set, and neither power-up nor BIST contents matter.
The contribution that makes the count equal ``PEERS`` is marked last, and the lane folds the magnitude of each sum written by a last contribution into the set's chunk maximum.
A chunk is complete when all 128 beats have ``PEERS`` contributions.

Pipeline
--------

Lane
~~~~

A lane runs the accumulate path and the drain path side by side, each taking one command per cycle.
The top guarantees that the two commands of one cycle name different sets.
Cycle t below is the cycle in which a command is at the lane's ports.

.. list-table:: Accumulate path
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - A0
     - t
     - lane input registers (command and 64 data bits), loaded at the end of t
   * - A1
     - t+1
     - dequantize eight elements, issue the set's read (no read for a first contribution)
   * - A2
     - t+2
     - register the macro outputs, with no logic after the macro
   * - A3
     - t+3
     - exponent compare, operand swap, alignment shift
   * - A4
     - t+4
     - significand add, leading-zero count
   * - A5
     - t+5
     - normalize, round to nearest even, load the write data register
   * - A6
     - t+6
     - macro write, then the chunk maximum update, visible on ``lmax_set0`` or ``lmax_set1`` from t+10 on

.. list-table:: Drain path
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - D0
     - t
     - lane input registers
   * - D1
     - t+1
     - issue the set's read
   * - D2
     - t+2
     - register the macro outputs
   * - D3, D4
     - t+3, t+4
     - requantize (scale, round to nearest even, saturate)
   * - D5
     - t+5
     - lane output register drives ``res_valid`` and ``res_data``

The macro read lands on a register because the macro's clock-to-output (218 ps in its typical-only view, 240 ps with a 10% derate) followed by an alignment shift is the lane's critical path.

The read of a contribution happens at t+1 and its write at t+6.
A later contribution to the same set and beat must therefore reach the lane at least 6 cycles after the earlier one (``LANE_RMW_SPACING``), so that its read at t+7 or later sees the write.
A read and a write of one address in the same cycle return the old data.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``are_ingress``
     - port registers, four-entry skid buffer, split into four lane commands, relays
   * - ``are_chunk_ctrl``
     - set states, contribution counters, read-modify-write interlock, ``in_ready``
   * - ``are_amax``
     - gathers and reduces the lane maxima, ``amax_tx``, request queue, ``amax_rx``
   * - ``are_scale``
     - history and scale macros, clearing after reset, new scale, drain commands
   * - ``are_egress``
     - relays, lane output merge, egress FIFO, head registers and port registers
   * - ``are_clamp``
     - AND clamps on every lane output, from kit cells
   * - ``are_pwr_ctrl``
     - power handshake, isolation register, lane clock gates and lane reset
   * - ``are_apb``
     - APB slave on ``pclk`` and the handshake bridge into the core registers
   * - ``are_mbist_ctrl``
     - starts and collects the five BIST engines

Macros, clock gates, synchronizers and clamps sit behind wrappers (``are_sram_sum``, ``are_sram_hist``, ``are_sram_scale``, ``are_icg``, ``are_sync``, ``are_reset_sync``, ``are_clamp``).

The ingress path has these stages.
A beat accepted in cycle c is in the port register in cycle c+1 and at the head of the skid buffer in cycle c+2 at the earliest.
At the head the chunk controller looks up the set, reads the beat's counter and checks the interlock, and decides in the same cycle.
A command decided in cycle a is in the issue register in cycle a+1 and in the relay register, which drives the lane ports, in cycle a+2.
The return path from a lane is the clamp and one relay register.
All four lanes have the same number of register stages, so they run in lockstep.
One relay stage each way is the design value, and the latency and buffer budgets below rest on it.

``in_ready`` comes from a flop, because the 530 ps input and output budgets leave 81 ps for a combinational path (1,176 - 530 - 530 - 35).
It means that the skid buffer has room for every beat that may still be in flight.
``out_ready`` and ``amax_tx_ready`` are the only inputs that are not registered first.
Each drives the load enables of its own port registers through one mux level, within the 611 ps (671 ps on the amax port) that the port budget leaves.
The egress FIFO keeps its next words in two head registers beside the port registers, so ``out_ready`` never reaches the FIFO's read mux.

Chunks and sets
---------------

Every set of the engine is in one of four states, kept by the chunk controller for all lanes together.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - FREE
     - holds nothing
     - a beat at the skid buffer head matches no set in ACCUM and this is the lowest-numbered FREE set (to ACCUM)
   * - ACCUM
     - takes the contributions of one (tensor, chunk)
     - every beat has ``PEERS`` contributions (to COMPLETE)
   * - COMPLETE
     - waits for the gather, the request and the global amax
     - its return is accepted (to DRAIN), or a return with the wrong tensor pops its request (to FREE)
   * - DRAIN
     - its 128 drain commands are issued
     - the last drain command is issued (to FREE)

Power-down and ``rst_n`` send every set to FREE.

The beat at the head of the skid buffer is handled as follows.
A beat whose tensor and chunk match a set in ACCUM joins that set.
Otherwise it allocates the lowest-numbered FREE set, which records the beat's tensor, chunk and format and clears its 128 counters and its completed-beat count, and the beat's command carries ``acc_clear``.
With no such set, the beat waits at the head, and the beats behind it wait too.
Beats are never reordered, so contributions are added in the order in which the ingress port accepted them.

A contribution whose set and beat match a command decided in one of the previous five cycles waits, unless it is the first contribution of its beat.
Traffic that sends the contributions of each peer in runs of at least six different beats never waits for this reason.

Two interleaved chunks are reduced correctly, since each has its own set.
Full rate needs chunks in order, with every contribution of chunk c ahead of the first contribution of chunk c+1.
The buffer-depth budget below rests on this order, and *Obligations of the fabric* states it.

A beat whose tensor and chunk equal those of a set in COMPLETE or DRAIN does not match it.
It opens a new chunk in a FREE set, because the next reduction of the same tensor and chunk looks exactly like it.

Amax exchange and history
-------------------------

``LANE_LMAX_LATENCY`` (10) cycles after the last last-marked command of a chunk reaches the lanes, the top reads the four lanes' maxima for the set, takes the largest and offers {tensor, amax} on ``amax_tx``.
Gathers run in completion order, one at a time.
An always-on queue of four requests (tensor, set, lost flag) is pushed when ``amax_tx`` is accepted and popped by each return.
The top offers a request only while the queue has a free entry.

The fabric returns global amax values in the order of the requests.
The history and scale macros are single-port, so the top takes one return at a time.
``amax_rx_ready`` is high only when the history pipeline is idle, no set is draining, the history clearing after reset has finished, the core is out of reset and ``mbist_en`` is low.
A return passes through these stages.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - ``amax_rx_valid`` and ``amax_rx_ready`` both high, port register loaded
   * - 1
     - compare with the queue head, issue the read of the tensor's history row (four 256x128 macros) and scale row (256x32)
   * - 2
     - read data registered in flops beside the macros
   * - 3, 4
     - maximum of the 15 kept entries and the new one
   * - 5
     - new scale, history and scale writes, first drain decision

The history keeps the last 16 amax magnitudes of each tensor, and the scale macro keeps each tensor's current scale and a flag that says whether a global amax has set it since reset.
A return whose tensor differs from the queue head is a protocol error.
A return with the queue empty is an orphan.
*Witherite-ARE interface* gives the outcome of both, and of lost requests.
After ``rst_n`` the top writes zero into all 256 history rows and scale 0 into all 256 scale rows, one row per cycle, before ``amax_rx_ready`` can rise (256 cycles).

Drain and egress
----------------

After the scale update the top issues the set's 128 drain commands, beats 0 to 127 in order, one per cycle while egress credits last.
The set goes FREE when its last drain command is issued, and ``CNT_CHUNKS`` counts the chunk then.
A command's write reaches the macros 8 cycles after its decision and a drain read 3 cycles after its own, so a new chunk's write always comes after the drain read of the same beat.

Each egress word carries the 32 requantized codes of one beat, with ``out_tensor``, ``out_offset`` = {chunk, beat}, ``out_scale`` = the scale used and ``out_fmt`` = the chunk's format.
The lanes' results are merged into one word after the relay register and queued in 12 entries ahead of the egress port registers: a 10-entry FIFO followed by two head registers.
The port register loads from a head register, or straight from the relay register when the FIFO and the head registers are empty, so the queue adds no cycle.
A head register that the port empties is refilled in the next cycle while the other one feeds the port, so a ready egress still takes one word per cycle.

The egress stream is credit-controlled.
The top issues a drain command only while it holds a credit for an entry, so the queue never overflows and the lanes never have to stop.
A credit is held from the drain decision until the issuer sees the entry freed.

Arithmetic
----------

This section is the bit-exact rule for the RTL and for the reference model.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - E4M3 (``fmt`` = 0)
     - E5M2 (``fmt`` = 1)
   * - Fields
     - sign 7, exponent 6 to 3 (bias 7), mantissa 2 to 0
     - sign 7, exponent 6 to 2 (bias 15), mantissa 1 to 0
   * - Normal value
     - (1 + M/8) x 2^(E-7)
     - (1 + M/4) x 2^(E-15)
   * - Subnormal value (E = 0)
     - M x 2^-9
     - M x 2^-16
   * - Largest finite
     - 448 (0x7E, 0xFE)
     - 57,344 (0x7B, 0xFB)
   * - Infinity
     - none
     - 0x7C, 0xFC
   * - NaN
     - 0x7F, 0xFF
     - 0x7D to 0x7F, 0xFD to 0xFF
   * - Smallest normal
     - 2^-6 (0x08)
     - 2^-14 (0x04)
   * - Smallest subnormal
     - 2^-9 (0x01)
     - 2^-16 (0x01)
   * - Format limit L
     - 8 (448 = 1.75 x 2^8)
     - 15 (57,344 = 1.75 x 2^15)

Dequantize
~~~~~~~~~~

A code c with format f and sender scale e becomes an FP32 value as follows.

* If e is below -64 or above 63, every element of the beat becomes the canonical NaN 0x7FC00000, and the top counts the beat in ``CNT_SCALE_ERR``.
* A NaN code becomes 0x7FC00000. Every NaN in the engine is this canonical NaN, with sign 0.
* An E5M2 infinity becomes the FP32 infinity of the code's sign.
* Code 0x00 becomes +0.0 (0x00000000) and code 0x80 becomes -0.0 (0x80000000).
* Any other code becomes its value times 2^-e, which is an exact FP32 normal number for every e in range.

Every dequantized value in range is a multiple of 2^-79, and the largest sum of eight is 8 x 1.75 x 2^79, well below the FP32 limit.

Accumulate
~~~~~~~~~~

The first contribution to a beat is stored exactly as dequantized (so -0.0 stays -0.0).
Each later contribution gives sum = add(sum, contribution), in the order in which the contributions reach the lane.
The addition is IEEE 754 binary32 with round to nearest, ties to even, and these rules:

* Any NaN operand, and +infinity plus -infinity, give 0x7FC00000.
* A subnormal operand is taken as zero of its sign, and a result below the normal range is flushed to zero of the result's sign. Neither happens for scales in range.
* An exact zero from operands of opposite sign is +0.0, and (-0.0) + (-0.0) is -0.0.
* Overflow after rounding gives infinity of the result's sign.

Chunk maximum
~~~~~~~~~~~~~

The magnitude of an FP32 value is its bits 30 to 0 read as an unsigned integer.
NaN (0x7FC00000) therefore ranks above infinity (0x7F800000), which ranks above every finite value.
A lane's chunk maximum for a set is the largest magnitude of every sum written by a last-marked contribution since the set's ``acc_clear``.
The chunk amax is the largest of the four lanes' maxima, and ``amax_tx_data`` is {tensor[7:0], 0, magnitude[30:0]}.

Global amax, history and scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``amax_rx_data`` is {tensor[7:0], FP32 value}, and the sign bit of the value is ignored.
The exponent field (bits 30 to 23) classifies the return.

.. list-table::
   :header-rows: 1

   * - Class
     - Exponent field
     - History
     - Scale
     - Counted in
   * - normal
     - 1 to 254
     - magnitude shifted in
     - new scale from the history maximum
     - none
   * - zero (zero or subnormal)
     - 0
     - magnitude shifted in
     - unchanged
     - ``CNT_AMAX_SPECIAL``
   * - non-finite (infinity or NaN)
     - 255
     - unchanged
     - unchanged
     - ``CNT_AMAX_SPECIAL``

The history holds 16 magnitudes of 31 bits for each tensor, entry 0 newest.
A shift drops entry 15, moves entries 0 to 14 to 1 to 15 and writes the new magnitude into entry 0.
The history maximum H is the largest of the 16 entries after the shift.
For a normal return, let E = H.exponent - 127 and m = H.mantissa (23 bits), and let L be the format limit of the chunk's format.
The new scale is e_new = L - E if m is at most 0x600000, and L - E - 1 otherwise, clamped to -64 to 63.
This puts H x 2^e_new at or below the largest finite code.
A lost return never changes a scale.

For example, an E4M3 chunk with H = 3.0 (E = 1, m = 0x400000) gets e_new = 8 - 1 = 7, and 3.0 x 2^7 = 384 fits below 448.
H = 3.75 (m = 0x700000) gets e_new = 6, because 3.75 x 2^7 = 480 would not fit.

Requantize
~~~~~~~~~~

A sum s becomes an FP8 code by rounding the exact value s x 2^e_new to the chunk's format, round to nearest, ties to even.

* NaN gives 0x7F in both formats.
* Plus or minus infinity gives the largest finite code of that sign (E4M3 0x7E or 0xFE, E5M2 0x7B or 0xFB).
* A value whose rounded magnitude exceeds the largest finite saturates to the largest finite code of its sign.
* A result below the smallest normal is rounded on the subnormal grid (E4M3 step 2^-9, E5M2 step 2^-16).
* A result that rounds to zero keeps its sign (0x00 or 0x80), and -0.0 gives 0x80.

Sizes and margins
-----------------

Latency from global amax to first output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirement is at most 15 cycles from the acceptance of a global amax to the first requantized word on ``out_data``, with the egress ready.
Cycle 0 is the cycle in which ``amax_rx_valid`` and ``amax_rx_ready`` are both high, and each step's result is available in the cycle given.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Reached in cycle
   * - ``amax_rx`` port register
     - 1
     - 1
   * - history and scale row read
     - 1
     - 2
   * - row registered beside the macros
     - 1
     - 3
   * - maximum of 16 entries, two stages
     - 2
     - 5
   * - new scale, history and scale writes, first drain decision into the drain issue register
     - 1
     - 6
   * - relay register to the lane ports
     - 1
     - 7
   * - lane drain path (``LANE_DRAIN_LATENCY``)
     - 5
     - 12
   * - clamp and relay register
     - 1
     - 13
   * - pass-through into the egress port register
     - 1
     - 14

``out_valid`` shows beat 0 of the chunk in cycle 14 when the egress queue is empty and ``out_ready`` is high.
The register after the macros costs one cycle, because the macros' 240 ps clock-to-output and the wire across the macro channel leave no room for a compare in the same cycle.
That leaves 1 cycle of margin, which is room for one more relay stage on one side if the floorplan needs it.
The testbench reports the largest latency it sees as ``FIGURE amax_latency_cycles``, and the goal is at most 15.

Buffer depth
~~~~~~~~~~~~

At ``PEERS`` = 8 a set fills in 8 x 128 = 1,024 cycles at one contribution per cycle.
The other set must be FREE before the next chunk's first contribution reaches the head, so its own turnaround must fit in those 1,024 cycles.
Cycle 0 below is the decision of the last contribution of the other set's chunk.
The figures assume that the fabric accepts ``amax_tx`` as soon as it is offered and that ``out_ready`` is high.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Reached in cycle
   * - issue register and relay to the lane ports
     - 2
     - 2
   * - chunk maximum valid (``LANE_LMAX_LATENCY``)
     - 10
     - 12
   * - clamp and relay register
     - 1
     - 13
   * - reduce four maxima into the ``amax_tx`` port register, offer accepted
     - 1
     - 14
   * - fabric round trip, ``amax_tx`` accepted to ``amax_rx_valid`` (bound)
     - 800
     - 814
   * - return accepted to first drain decision
     - 5
     - 819
   * - remaining 127 drain decisions, set FREE
     - 127
     - 946

The turnaround is 947 cycles (estimate, from the relay depth), 77 cycles inside the fill time.
The last drain read reaches the macros 3 cycles later, before any write of the next chunk in that set.
Whatever slows the drain (``out_ready`` low), delays the acceptance of ``amax_tx``, or makes contributions wait for the interlock spends this margin first.
Beyond it the ingress stalls, and results stay exact.

With fewer peers a set fills in ``PEERS`` x 128 cycles.
The rate stays at 32 elements per cycle only if the round trip is at most ``PEERS`` x 128 - 147 cycles, which is 877 cycles at 8 peers and 365 at 4.
The testbench measures throughput at ``PEERS`` = 8 with round trips up to 800 cycles and reports ``FIGURE elements_per_kcycle``, with a goal of at least 31,900.

Credit loop and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit is taken in the drain decision cycle d and returned when the issuer sees its entry freed.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Reached in cycle
   * - issue register, relay, lane drain path, clamp and relay register (word at the FIFO input)
     - 8
     - d+8
   * - passed to the port register at the earliest
     - 1
     - d+9
   * - freed indication register and relay back to the issuer
     - 2
     - d+11

A credit is held for 11 cycles (estimate), so a continuously ready egress needs 11 entries to issue one drain command in every cycle.
The FIFO and its two head registers hold 12 entries, one more than the loop, and each holds a credit.
An 8-entry queue would run at 8 of every 11 cycles, about 23 elements per cycle.

IR drop
~~~~~~~

The requirement limits static IR drop to 3% on each rail at 1.25 times the sustained allreduce power.
Static drop scales with current, so the limit is 3% / 1.25 = 2.4% at the sustained power that the workload gives.
The drops of the two levels add along the path from the bumps to a lane's cells, so the 2.4% is shared out.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1x
     - Path
   * - top
     - 2.0%
     - bumps through the M8 and M9 mesh to the lanes' pins, and to the top's own cells
   * - lane
     - 0.4%
     - the lane's pins to its cells

A lane holds 8 x 1.8 mW = 14.4 mW of macros in about 0.01 mm2, so most of the drop sits in the mesh above the lanes, and a lane's own grid is short.
The M8 and M9 mesh over the lanes is sized by a grid-only IR run at the first floorplan of each level, with the macro powers of the requirements (1.8 mW per 128x64, 3.0 mW per 256x128, 1.2 mW per 256x32) and each bump modelled as its pad on the straps.

Lane size
~~~~~~~~~

With an average cell of 0.12 um2, the lane's 26,000 cells take 3,120 um2 (estimate).
The eight macros take 8 x 8.36 x 33.6 = 2,247 um2.
At the starting utilization of 54% (standard cells and macros over the area) the lane needs 5,367 / 0.54 = 9,939 um2, so the lane is about 100 x 100 um (estimate, 53.7%).
The macro row along the north edge is 8 x 8.36 = 66.9 um wide, which leaves 33 um for the channels between the mirrored pairs.

Strips and channels
~~~~~~~~~~~~~~~~~~~

Over a lane the top has only M7, which is vertical, so every horizontal bus of the top runs on M4 or M6 in a strip or channel.
The ASAP7 technology LEF and the platform's track definition give a pitch of 0.048 um on M4 and 0.064 um on M6, both horizontal.
One micrometre of strip height therefore holds 20.8 + 15.6 = 36.5 tracks, and at 70% use 25.5 nets.

A lane has 248 ports.
Apart from ``clk``, which the clock tree serves, 45 are command and control bits that are the same for every lane (the accumulate command without its data, 21 bits, the drain command, 18 bits, ``rst_n``, ``mbist_en``, ``mbist_algo`` and ``scan_en``, 6 bits) and 202 are the lane's own (``acc_data``, ``res_valid``, ``res_data``, both maxima, ``mbist_done``, ``mbist_fail``, ``scan_in`` and ``scan_out``).
The common bits run as one bus and branch to each lane's relay registers.

.. list-table::
   :header-rows: 1

   * - Region
     - Nets across it
     - Height needed at 70%
     - Chosen (estimate)
     - Track use
   * - south strip, east of the west strip (``u_lane1`` to ``u_lane3``)
     - 3 x 202 + 45 = 651
     - 651 / 25.5 = 25.5 um
     - 26 um (948 tracks)
     - 69%
   * - channel above ``u_lane1`` (``u_lane0``)
     - 202 + 45 = 247
     - 247 / 25.5 = 9.7 um
     - 10 um (365 tracks)
     - 68%
   * - channels between the lanes of the south arm
     - none
     - none
     - 5 um
     - none

The macros block M1 to M4 only, so the vertical buses of the west strip run on M5 and M7 over them.
The west strip holds the history macros in two columns, 2 x 16.72 = 33.4 um wide and 2 x 84 = 168 um tall, with the scale macro beside them.
The port band beside the west edge holds the ingress and egress port registers, the skid buffer and the egress queue, which are 294 + 4 x 293 + 294 + 12 x 293 = 5,276 flops.
As scan flops of 0.3645 um2 they take 1,923 um2, which is 3,698 um2 at 52%, or a band 16 um wide along the 236 um edge.
The west strip is therefore 33.4 + 16 = about 50 um wide (estimate).

Top area and utilization
~~~~~~~~~~~~~~~~~~~~~~~~

With these widths the outline is an L.
The west arm is 50 + 100 = 150 um wide and 26 + 100 + 10 + 100 = 236 um tall.
The south arm is 50 + 100 + 5 + 100 + 5 + 100 = 360 um wide and 26 + 100 = 126 um tall.
The die is 61,860 um2, of which the lanes take 40,000 um2 and the top's free area is 21,860 um2 (estimate).

At 52% the free area holds 11,367 um2 of cells and macros.
The top's macros take 4 x 16.72 x 84 + 8.36 x 42 = 5,969 um2, which leaves 5,398 um2 for the top's own cells.
The 0.12 um2 average gives only 1,800 um2 for 15,000 cells, but the top is mostly flops.
The port band, the 1,024 counter flops and one relay stage each way for four lanes come to about 7,300 flops, or 2,650 um2 as scan flops alone, so the top's real cell area is expected between 4,000 and 5,400 um2 (estimate).
Set the strip lengths and the lane's aspect ratio from the first synthesis so that the free area is at 52%.
The lane's shape is free (its macros are 33.6 um tall), and shaping it is the first means of bringing the top to its utilization.

Power domains and sequences
---------------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Feeds
     - Grid
   * - ``VDD``
     - the top's cells and macros, always on
     - the top's rows, M7 straps, M8 and M9 mesh to the bumps
   * - ``VDD_LANE``
     - the four lanes, switched off-die
     - the lane grid to its M6 pins, M7 to M9 over the lanes to the bumps
   * - ``VSS``
     - everything
     - both

Both rails come from the bump array at 50 um pitch on M8 and M9.
The bumps over the lanes carry ``VDD_LANE`` and ``VSS``, and the others ``VDD`` and ``VSS``.
The UPF describes the two domains, the supply states (``VDD`` on, ``VDD_LANE`` on or off) and the clamps as the isolation of every lane output to 0, placed in the top and enabled by the isolation register.
No lane state is retained.

Every lane output passes an AND clamp in the top (``are_clamp``).
The clamp enable is the isolation register AND NOT ``test_mode``, so scan shifts through the lanes whatever the register holds.
Each lane's clock passes one ``are_icg`` in the top, whose enable is the lane clock enable and whose test enable is ``test_mode``.
The isolation register resets to the isolated state.

Power-down runs when the power manager raises ``pwr_iso_req``.
It begins in the power-down cycle, which starts at the third ``clk`` edge that samples the request high.

#. ``in_ready`` falls. The ingress port register and the skid buffer are emptied, and their beats are lost.
#. No new lane command is issued.
#. Every set goes FREE, and each set that was not FREE counts once in ``CNT_LOST``.
#. Every queued request is marked lost, and so is a request being offered on ``amax_tx``, which still completes its handshake and is pushed as lost. A gather in progress is cancelled and offers nothing.
#. A return compared with the queue head before the power-down cycle finishes its history and scale update and drains nothing.
#. Drain tags still in flight are discarded. The word that leaves the lanes in the power-down cycle loses its tag and is dropped, and the clamps stop every later word.
#. In the three following cycles the isolation register is set (clamps on), the lane clock gates close, and the lane reset is asserted.
#. ``pwr_iso_ack`` rises with the lane reset. Only then may the manager turn the rail off.

Words in the egress FIFO are delivered throughout, and returns are accepted while the lanes are off.

Power-up runs when ``pwr_iso_req`` is low while the lanes are isolated.
The manager lowers it only once the rail is back on and settled.

#. The lane clock gates open with the lane reset held for 16 cycles.
#. The lane reset is released, and then the clamps.
#. The egress credits are reloaded from the free entries of the FIFO and its head registers.
#. ``pwr_iso_ack`` falls, and ``in_ready`` may rise.

Each sequence runs to its end.
A change of ``pwr_iso_req`` during a sequence is acted on once it has finished.
After ``rst_n`` the isolation register is set and ``pwr_iso_ack`` is high, and with ``pwr_iso_req`` low the power-up sequence runs by itself.
``rst_n`` alone therefore never opens the clamps onto a lane that is off.

Test
----

Scan
~~~~

Scan is full, with chains inside each domain, so no chain needs a lockup latch.
Flops map to ``DFFHQNx1``, which the project's scan script swaps for ``SDFHx1``, and placement orders the chains.
The only flops outside the chains are those of the reset synchronizers, which ``test_mode`` bypasses.
Scan shift runs at 100 MHz on ``clk`` and ``pclk``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Contents
   * - 0, 1
     - top ``clk``
     - the top's core flops, split into two chains of equal length
   * - 2
     - top ``pclk``
     - the APB side of the bridge
   * - 3 to 6
     - lane 0 to lane 3
     - each lane's flops, through its ``scan_in`` and ``scan_out`` ports and its clamp

In test mode the clamps are off and the lane clock gates pass the clock, so the lane chains shift with the lane rail on.

Memory BIST
~~~~~~~~~~~

Memory BIST runs the eight March algorithms of *Programmable FSM based MBIST Architecture* (Sharma and Moyal), Table 1, selected by ``mbist_algo`` in that table's order.
An element marked ⇕ (any order) runs with increasing addresses.
Data background 0 is all zeros and background 1 is all ones in every word.
Each operation takes one cycle, and a read compares its data one cycle later.

.. list-table::
   :header-rows: 1

   * - ``mbist_algo``
     - Algorithm
     - Elements
     - Operations
     - Cycles, lane (128 words)
     - Cycles, top (256 words)
   * - 0
     - MATS+
     - ⇕(w0) ⇑(r0,w1) ⇓(r1,w0)
     - 5N
     - 640
     - 1,280
   * - 1
     - March X
     - ⇕(w0) ⇑(r0,w1) ⇓(r1,w0) ⇕(r0)
     - 6N
     - 768
     - 1,536
   * - 2
     - March C-
     - ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0)
     - 10N
     - 1,280
     - 2,560
   * - 3
     - March A
     - ⇕(w0) ⇑(r0,w1,w0,w1) ⇑(r1,w0,w1) ⇓(r1,w0,w1,w0) ⇓(r0,w1,w0)
     - 15N
     - 1,920
     - 3,840
   * - 4
     - March B
     - ⇕(w0) ⇑(r0,w1,r1,w0,r0,w1) ⇑(r1,w0,w1) ⇓(r1,w0,w1,w0) ⇓(r0,w1,w0)
     - 17N
     - 2,176
     - 4,352
   * - 5
     - March U
     - ⇕(w0) ⇑(r0,w1,r1,w0) ⇑(r0,w1) ⇓(r1,w0,r0,w1) ⇓(r1,w0)
     - 13N
     - 1,664
     - 3,328
   * - 6
     - March LR
     - ⇕(w0) ⇓(r0,w1) ⇑(r1,w0,r0,w1) ⇑(r1,w0) ⇑(r0,w1,r1,w0) ⇕(r0)
     - 14N
     - 1,792
     - 3,584
   * - 7
     - March SS
     - ⇕(w0) ⇑(r0,r0,w0,r0,w1) ⇑(r1,r1,w1,r1,w0) ⇓(r0,r0,w0,r0,w1) ⇓(r1,r1,w1,r1,w0) ⇕(r0)
     - 22N
     - 2,816
     - 5,632

Table 1 prints the last element of March SS as a repeat of the fourth.
The engine ends March SS with ⇕(r0), as the algorithm is published, so that the last writes are read back.
The cycle counts leave out up to 10 cycles of synchronizer and read pipeline.

One ``are_mbist`` engine in each lane tests its eight macros in parallel, and one in the top tests the five top macros, with the 32-bit scale macro's upper bits masked.
The top's macros are single-port, so ``are_scale`` muxes the engine onto their one port.
``mbist_done`` is the AND of the five engines' done flags and ``mbist_fail`` the OR of all fail flags.
A clamped lane reports neither, so BIST needs the lanes powered.
The ``MBIST`` register gives the index of the lowest failing macro (lane k macro m is 8k+m, the history macros are 32 to 35 and the scale macro 36).
BIST runs at the functional clock, and ``rst_n`` must follow it before functional use.

Floorplan and clocking
----------------------

The die is an L notched at the northeast around the NIC's transport engine.
The four lanes form an inner L that follows it: ``u_lane1`` at the corner, ``u_lane0`` north of it in the west arm, and ``u_lane2`` and ``u_lane3`` east of it in the south arm.
The top's own area is the west strip, the south strip and the channels between the lanes, sized as derived above.

* The ingress and egress pins spread over the west edge on M4 and M6, with their port registers in the band beside the edge.
* The history and scale macros stand in the southern part of the west strip, near the amax port and ``u_lane1``, with the chunk controller, amax and scale logic beside them.
* Each lane's pins are on its south edge on M5, with that lane's clamps, relays and clock gate in the top just outside them. For ``u_lane0`` that is the channel above ``u_lane1``.
* The relay registers in the south strip and the channels give every lane the same number of stages.
* The amax, APB, power and test pins are on the south edge on M5 and M7, with ``clk`` and ``rst_n`` near the corner.
* Inside a lane the eight macros stand in a row along the north edge, flush with it, in mirrored pairs whose pins face a shared channel. Each pair holds one element pair's column of both sets, with that pair's adders, dequantizers and requantizers below it.

Partitions route on M1 to M6 and the top on M1 to M7, and M8 and M9 carry power only.
Channels between partitions are at most 12 um.
SLVT cells are at most 35% of the cells at each level.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.176 ns (``func``, ``mbist``), 10 ns (``shift``)
     - the core, and each lane through its own ``are_icg``
   * - ``pclk``
     - 10 ns in every mode
     - the APB slave and its side of the bridge

``clk`` and ``pclk`` are asynchronous.
Uncertainty is 35 ps for setup and 8 ps for hold in every mode, and hold is also checked at the fast corner.
The top's clock tree is balanced against the lanes' insertion delay, and the port budgets (530 ps on the streams, 470 ps on the amax port, 5 ns on APB) count from the mean clock arrival at the port registers.
Every stream and amax port goes straight to or from a flop in the top, apart from the two ready inputs described under *Pipeline*.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``shift``
     - 1
     - 1
     - 0
   * - ``mbist``
     - 0
     - 0
     - 1

The signals that cross between the domains are the APB bridge's request and acknowledge (a four-phase level handshake through ``are_sync``), ``pwr_iso_req`` and ``mbist_en`` (``are_sync`` on ``clk``), and ``rst_n`` and ``presetn`` (``are_reset_sync``, which synchronizes both assertion and release with two plain flops).

Obligations of the fabric
-------------------------

The engine's results and throughput hold only if the fabric and the power manager keep these rules.

* Send every contribution of a chunk before the first contribution of the next chunk of the same tensor, for full rate.
* Keep at most two chunks open at once. A beat of a third chunk waits at the ingress head, and the two open chunks behind it can never complete.
* Send exactly ``PEERS`` contributions for every beat, and pad the final chunk of a tensor to 128 beats.
* For full rate, place successive contributions to one beat at least six beats apart in the ingress order.
* Return the global amax values in the order of the requests, each within 800 cycles of the acceptance of its request, whether or not the engine accepts further ingress.
* After a power-down, resend from its first contribution every chunk that was started and did not complete on egress, and send no leftover contributions. A beat still offered on ``in`` when a power-down begins is taken after power-up. It is the first contribution of its chunk's resend and is not sent again.
* On ``rst_n``, cancel every outstanding amax request of this engine before ingress restarts.
* Keep ``valid`` high and the data unchanged on ``in`` and ``amax_rx`` until the transfer, except during ``rst_n``.
* Turn the lane rail off only while ``pwr_iso_ack`` is high, and lower ``pwr_iso_req`` only once the rail is back on and settled.
