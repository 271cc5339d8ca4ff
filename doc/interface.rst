Witherite-ARE interface
=======================

Witherite-ARE reduces FP8 gradient contributions from a 256-bit ingress stream in four lanes, exchanges each chunk's absolute maximum with the fabric, and sends the requantized chunk out on a 256-bit egress stream.
This document specifies what you see at its ports and registers, fully enough to verify the engine from them.
The arithmetic, the pipeline and the sizes are in *Witherite-ARE specification*.

Top ports
---------

A port on ``clk`` is sampled or driven at the rising edge of ``clk``.
"Asynchronous" means that the port passes a synchronizer on the named clock.

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 850 MHz (100 MHz in scan shift)
   * - ``rst_n``
     - 1
     - in
     - asynchronous, ``clk``
     - core reset, active low
   * - ``irq``
     - 1
     - out
     - ``clk``
     - OR of the enabled ``IRQ_STATUS`` bits, from a flop
   * - ``in_valid``
     - 1
     - in
     - ``clk``
     - ingress beat offered
   * - ``in_ready``
     - 1
     - out
     - ``clk``
     - ingress beat can be taken, from a flop
   * - ``in_data``
     - 256
     - in
     - ``clk``
     - 32 FP8 codes, element n in bits 8n+7 to 8n
   * - ``in_tensor``
     - 8
     - in
     - ``clk``
     - tensor
   * - ``in_offset``
     - 20
     - in
     - ``clk``
     - {chunk[12:0], beat[6:0]}
   * - ``in_scale``
     - 8
     - in
     - ``clk``
     - sender scale, two's complement (code = value x 2^scale)
   * - ``in_fmt``
     - 1
     - in
     - ``clk``
     - 0 E4M3, 1 E5M2
   * - ``out_valid``
     - 1
     - out
     - ``clk``
     - egress word offered, from a flop
   * - ``out_ready``
     - 1
     - in
     - ``clk``
     - egress word can be taken, used without a register
   * - ``out_data``
     - 256
     - out
     - ``clk``
     - 32 requantized FP8 codes, element n in bits 8n+7 to 8n
   * - ``out_tensor``
     - 8
     - out
     - ``clk``
     - tensor
   * - ``out_offset``
     - 20
     - out
     - ``clk``
     - {chunk[12:0], beat[6:0]}
   * - ``out_scale``
     - 8
     - out
     - ``clk``
     - scale used, two's complement (code = value x 2^scale)
   * - ``out_fmt``
     - 1
     - out
     - ``clk``
     - the chunk's format
   * - ``amax_tx_valid``
     - 1
     - out
     - ``clk``
     - chunk amax offered, from a flop
   * - ``amax_tx_ready``
     - 1
     - in
     - ``clk``
     - chunk amax can be taken, used without a register
   * - ``amax_tx_data``
     - 40
     - out
     - ``clk``
     - {tensor[7:0], 0, magnitude[30:0]}
   * - ``amax_rx_valid``
     - 1
     - in
     - ``clk``
     - global amax offered
   * - ``amax_rx_ready``
     - 1
     - out
     - ``clk``
     - global amax can be taken, from a flop
   * - ``amax_rx_data``
     - 40
     - in
     - ``clk``
     - {tensor[7:0], FP32 value}, sign ignored
   * - ``pclk``
     - 1
     - in
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - asynchronous, ``pclk``
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     - ``pclk``
     - APB control
   * - ``paddr``
     - 12
     - in
     - ``pclk``
     - byte address, bits 1 and 0 ignored
   * - ``pwdata``
     - 32
     - in
     - ``pclk``
     - write data
   * - ``prdata``
     - 32
     - out
     - ``pclk``
     - read data
   * - ``pready``
     - 1
     - out
     - ``pclk``
     - transfer ends
   * - ``pslverr``
     - 1
     - out
     - ``pclk``
     - transfer error, valid with ``pready``
   * - ``pwr_iso_req``
     - 1
     - in
     - asynchronous, ``clk``
     - power manager asks to isolate the lanes (high) or to power them up (low)
   * - ``pwr_iso_ack``
     - 1
     - out
     - ``clk``
     - lanes isolated and in reset, from a flop
   * - ``test_mode``
     - 1
     - in
     - static
     - scan test (clamps off, lane clocks on, reset synchronizers bypassed)
   * - ``scan_en``
     - 1
     - in
     - ``clk``, ``pclk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 7 each
     - in, out
     - ``clk`` (chains 0, 1, 3 to 6), ``pclk`` (chain 2)
     - scan chains, chain 3+k through lane k
   * - ``mbist_en``
     - 1
     - in
     - asynchronous, ``clk``
     - run memory BIST
   * - ``mbist_algo``
     - 3
     - in
     - static while ``mbist_en`` is high
     - March algorithm, 0 MATS+ to 7 March SS
   * - ``mbist_done``
     - 1
     - out
     - ``clk``
     - every BIST engine has finished
   * - ``mbist_fail``
     - 1
     - out
     - ``clk``
     - some macro failed

Normal operation
----------------

You set ``PEERS`` over APB while the engine is idle and then send contributions.
Each beat on ``in`` is one peer's contribution to 32 elements of one chunk.
When every beat of a chunk has ``PEERS`` contributions, the engine offers the chunk's amax on ``amax_tx``.
The fabric answers with the global amax on ``amax_rx``.
The engine then updates the tensor's history and scale and sends the chunk's 128 requantized words on ``out``, beats 0 to 127 in order.
Chunks leave in the order of their accepted returns, which is the order of the requests.

Stream protocol
~~~~~~~~~~~~~~~

The rules are the same for ``in``, ``out``, ``amax_tx`` and ``amax_rx``.

* A transfer takes place at a rising edge of ``clk`` at which ``valid`` and ``ready`` are both high.
* Once ``valid`` is high, the sender keeps it high and keeps the data unchanged until the transfer. The engine keeps this rule on ``out`` and ``amax_tx``, and only ``rst_n`` withdraws an offer. The fabric must keep it on ``in`` and ``amax_rx``. During ``rst_n`` the fabric may withdraw its offers on ``in`` and ``amax_rx``. A beat that it keeps offering opens a chunk, which it must then complete.
* The engine never makes ``out_valid`` or ``amax_tx_valid`` depend on the ready input of the same port.
* ``in_ready`` and ``amax_rx_ready`` come from flops and do not depend on ``in_valid`` or ``amax_rx_valid``.
* ``out_ready`` and ``amax_tx_ready`` may change in any cycle. The engine uses them without a register, so a ready that stays high takes one word in every cycle and never a word twice.

Fixed latencies
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
     - Condition
   * - ``amax_rx`` transfer (cycle 0)
     - first word of the chunk on ``out`` (``out_valid`` high)
     - 14, limit 15
     - egress FIFO and head registers empty and ``out_ready`` high
   * - decision of a contribution at the ingress head
     - earliest decision of the next contribution to the same set and beat
     - 6
     - the later one is not the beat's first contribution
   * - first ``clk`` edge that samples ``rst_n`` high
     - ``STATUS.READY`` and ``amax_rx_ready`` rise
     - 257 and 258
     - one history and scale row cleared per cycle
   * - lane clock gates open at power-up
     - lane reset released
     - 16
     - lane clock running
   * - third ``clk`` edge that samples ``pwr_iso_req`` low
     - ``pwr_iso_ack`` low
     - 19
     - lanes isolated

The lane constants are counted at the lane ports: ``LANE_RMW_SPACING`` = 6, ``LANE_LMAX_LATENCY`` = 10 and ``LANE_DRAIN_LATENCY`` = 5.

Lane partition ports
--------------------

Every lane port is on the gated lane clock.
Every lane input other than ``clk`` is driven from a top flop (the relay register) and goes to a lane flop, and every output comes from a lane flop, so the boundary holds only wire and the clamp.
Every output passes the top's clamp, which forces it to 0 while the lane is isolated and ``test_mode`` is low.

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Direction
     - Meaning
   * - ``clk``
     - 1
     - in
     - gated lane clock from the top's ``are_icg``
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, from a top flop
   * - ``acc_valid``
     - 1
     - in
     - accumulate command
   * - ``acc_set``
     - 1
     - in
     - sum set 0 or 1
   * - ``acc_beat``
     - 7
     - in
     - beat index, which is the macro address
   * - ``acc_first``
     - 1
     - in
     - first contribution, written as dequantized without a read
   * - ``acc_last``
     - 1
     - in
     - contribution that completes the beat, whose sums are folded into the set's maximum
   * - ``acc_clear``
     - 1
     - in
     - first command of a new chunk in this set, which clears the set's maximum before any fold
   * - ``acc_fmt``
     - 1
     - in
     - the beat's format
   * - ``acc_scale``
     - 8
     - in
     - sender scale, two's complement
   * - ``acc_data``
     - 64
     - in
     - eight FP8 codes, element i in bits 8i+7 to 8i
   * - ``drn_valid``
     - 1
     - in
     - drain command
   * - ``drn_set``
     - 1
     - in
     - sum set
   * - ``drn_beat``
     - 7
     - in
     - beat index
   * - ``drn_fmt``
     - 1
     - in
     - the chunk's format
   * - ``drn_scale``
     - 8
     - in
     - new scale, two's complement
   * - ``res_valid``
     - 1
     - out
     - requantized beat, ``LANE_DRAIN_LATENCY`` cycles after its drain command
   * - ``res_data``
     - 64
     - out
     - eight FP8 codes, undefined while ``res_valid`` is low
   * - ``lmax_set0``, ``lmax_set1``
     - 31 each
     - out
     - chunk maximum magnitude of each set, ``LANE_LMAX_LATENCY`` cycles after a last-marked command
   * - ``mbist_en``
     - 1
     - in
     - high runs the selected March test on the eight macros, low idles and clears the engine
   * - ``mbist_algo``
     - 3
     - in
     - March algorithm
   * - ``mbist_done``
     - 1
     - out
     - high once the test has finished, until ``mbist_en`` falls
   * - ``mbist_fail``
     - 8
     - out
     - one sticky bit per macro, cleared while ``mbist_en`` is low
   * - ``scan_en``, ``scan_in``
     - 1 each
     - in
     - scan shift enable and chain input
   * - ``scan_out``
     - 1
     - out
     - chain output, stitched by the flow

The top guarantees these rules at the lane ports.
An accumulate and a drain command in the same cycle name different sets.
Two accumulate commands to the same set and beat, the later one not first, are at least ``LANE_RMW_SPACING`` cycles apart.
A drain read of a beat never meets a write to it.
No command is sent while ``mbist_en`` is high.
After ``rst_n`` the lane gives ``res_valid`` = 0, both maxima 0, ``mbist_done`` = 0 and ``mbist_fail`` = 0, and the macros need no clearing.
The top loads its relay registers from ``res_data`` only with ``res_valid``, so undefined lane data never reaches an always-on flop.

APB registers
-------------

Registers are 32 bits at word addresses, and ``paddr`` bits 1 and 0 are ignored.
Every register lives in the core clock domain behind the APB bridge, so ``rst_n`` resets them and ``presetn`` does not.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41524501
     - [31:0] constant
   * - 0x004
     - ``PEERS``
     - RW
     - 8
     - [3:0] contributions per beat, 1 to 8
   * - 0x008
     - ``STATUS``
     - RO
     - see below
     - [5:0] state flags
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [6:0] sticky event flags
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [6:0] enables for ``irq``
   * - 0x014
     - ``CNT_SCALE_ERR``
     - RC
     - 0
     - [15:0] beats issued with a scale outside -64 to 63
   * - 0x018
     - ``CNT_AMAX_SPECIAL``
     - RC
     - 0
     - [15:0] returns of the zero class or non-finite
   * - 0x01C
     - ``CNT_PROTO_ERR``
     - RC
     - 0
     - [15:0] returns whose tensor differs from the queue head
   * - 0x020
     - ``CNT_ORPHAN``
     - RC
     - 0
     - [15:0] returns with the request queue empty
   * - 0x024
     - ``CNT_LOST``
     - RC
     - 0
     - [15:0] sets not FREE when a power-down began
   * - 0x028
     - ``CNT_EXTRA``
     - RC
     - 0
     - [15:0] contributions dropped because their beat already had ``PEERS``
   * - 0x02C
     - ``CNT_CHUNKS``
     - RC
     - 0
     - [15:0] chunks whose last drain command was issued
   * - 0x030
     - ``MBIST``
     - RO
     - 0
     - [0] done, [1] fail, [7:2] index of the lowest failing macro
   * - 0x034
     - ``SCALE_INDEX``
     - RW
     - 0
     - [7:0] tensor whose scale ``SCALE_VALUE`` reads
   * - 0x038
     - ``SCALE_VALUE``
     - RO
     - see below
     - [7:0] scale, [8] valid

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
     - Value after ``rst_n``
   * - 0
     - ``ISO``
     - ``pwr_iso_ack``
     - 1, until the power-up sequence ends
   * - 1
     - ``BUSY``
     - a set is not FREE or being allocated, or a request is queued or offered on ``amax_tx``
     - 0
   * - 2
     - ``READY``
     - the history and scale clearing after ``rst_n`` has finished
     - 0, then 1 once the clearing ends
   * - 3
     - ``MBIST_DONE``
     - ``mbist_done``
     - 0
   * - 4
     - ``MBIST_FAIL``
     - ``mbist_fail``
     - 0
   * - 5
     - ``LANE_POWERED``
     - the lanes are usable and ingress may run, 0 from the power-down cycle to the end of power-up
     - 0, until the power-up sequence ends

.. list-table:: IRQ_STATUS and IRQ_ENABLE
   :header-rows: 1

   * - Bit
     - Name
     - Set by
   * - 0
     - ``SCALE_ERR``
     - each increment of ``CNT_SCALE_ERR``
   * - 1
     - ``AMAX_SPECIAL``
     - each increment of ``CNT_AMAX_SPECIAL``
   * - 2
     - ``PROTO_ERR``
     - each increment of ``CNT_PROTO_ERR``
   * - 3
     - ``ORPHAN``
     - each increment of ``CNT_ORPHAN``
   * - 4
     - ``LOST``
     - a power-down that lost at least one set
   * - 5
     - ``EXTRA``
     - each increment of ``CNT_EXTRA``
   * - 6
     - ``MBIST_FAIL``
     - ``mbist_fail`` rising

A flag is set by its event even when the counter has saturated.
``irq`` is the OR of ``IRQ_STATUS`` AND ``IRQ_ENABLE``, from a flop.

``MBIST`` bits [7:2] name lane k macro m as 8k+m, the history macros as 32 to 35 and the scale macro as 36, and read 0 while the fail bit is 0.
``MBIST`` follows the engines, so it clears when ``mbist_en`` falls.

``SCALE_VALUE`` bit 8 is 1 once a normal global amax has set the tensor's scale since ``rst_n``, and bits [7:0] hold the current scale (0 after ``rst_n``).
The read goes through the scale macro.

Access rules
~~~~~~~~~~~~

* Every transfer has at least one wait state (``pready`` low in the first access cycle). At the rated clocks a transfer ends within 6 ``pclk`` cycles unless a reset, the core's wait after ``rst_n`` or a waiting ``SCALE_VALUE`` read delays it.
* ``pslverr`` is high only with ``pready``.
* A transfer that meets a core reset completes within 5 ``pclk`` cycles after the core's 32-cycle wait that follows the reset (a ``SCALE_VALUE`` read after the clearing as well). The core side waits that long before it answers, so that a read overlapping the reset returns either the value from before it or the value from after it, never a mix.
* An unlisted address reads 0 and answers ``pslverr`` = 1, and a write to it is ignored.
* A write to an RO or RC register is ignored and answers ``pslverr`` = 0. It does not clear a counter.
* Bits outside the fields read 0, and writes to them are ignored.
* A ``PEERS`` write takes ``pwdata[3:0]``. A value of 0 or above 8 answers ``pslverr`` = 1 and changes nothing.
* An RC read returns the counter and clears it in the same core cycle. Counters saturate at 0xFFFF.
* A W1C write clears each ``IRQ_STATUS`` bit written with 1. A read of ``IRQ_STATUS`` clears nothing.

Where requests meet
-------------------

This section gives the outcome, or states that the order is free, wherever two requests can meet on one address or resource.

Two contributions to one beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Contributions are added in the order in which the ingress port accepted them, and beats are never reordered.
A contribution that is not its beat's first waits at the ingress head until 6 cycles after the decision of the previous command to the same set and beat.
Every beat behind it waits too, and ``in_ready`` falls when the skid buffer cannot take the beats that may still be in flight.
The sums are exact whatever the spacing, and only the rate drops.
Traffic that sends each peer's contributions in runs of at least six different beats never waits.

Set allocation and a full engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat whose tensor and chunk match a set in ACCUM joins it.
Otherwise it allocates the lowest-numbered FREE set, and two new chunks that arrive back to back take set 0 and then set 1.
The allocating beat's format becomes the chunk's format for the scale and the requantization, while every beat is dequantized with its own ``in_fmt``.
A set that goes FREE in one cycle can be allocated in the next.

With no matching set in ACCUM and no FREE set, the beat waits at the head and nothing behind it moves.
No beat is lost or reordered, and ``in_ready`` falls once the buffer is full.
If both sets are in ACCUM, a beat of a third chunk waits until one of them completes, which never happens when the rest of that chunk is behind it.
That is why the fabric keeps at most two chunks open.

A beat whose tensor and chunk equal those of a set in COMPLETE or DRAIN does not match that set.
It opens a new chunk in a FREE set, exactly as the next reduction of the same tensor and chunk does.

A contribution beyond PEERS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A contribution to a beat of a set in ACCUM whose count already equals ``PEERS`` is dropped at the ingress head.
It is not sent to the lanes, it changes neither the sums nor the chunk maximum, and ``CNT_EXTRA`` and ``IRQ_STATUS.EXTRA`` count it.
A dropped contribution is not checked for its scale.

Sender scales out of range and special codes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat with ``in_scale`` below -64 or above 63 is still a contribution and counts toward ``PEERS``.
Its 32 elements become the canonical NaN, and ``CNT_SCALE_ERR`` counts the beat when it is issued to the lanes.
NaN and infinity codes enter the sums as FP32 NaN and infinity, following *Witherite-ARE specification*, section *Arithmetic*.
A NaN sum gives a chunk amax of 0x7FC00000 and requantizes to 0x7F.

Amax requests and returns
~~~~~~~~~~~~~~~~~~~~~~~~~

Completed chunks are offered on ``amax_tx`` in completion order, one at a time.
An offer needs a free entry in the four-entry request queue, and it waits while the queue is full.

The engine takes one return at a time.
``amax_rx_ready`` is high only when the history pipeline is idle, no set is draining, the clearing after ``rst_n`` has finished, the core is out of reset and ``mbist_en`` is low.
A return that drains a chunk therefore holds ``amax_rx_ready`` low until that chunk's last drain command.
An orphan does not enter the history pipeline.
With the engine idle, ``amax_rx_ready`` is high in every other cycle, so a return may wait one cycle.

Each accepted return pops the queue head and has one of these outcomes.

.. list-table::
   :header-rows: 1

   * - Case
     - History
     - Scale
     - Drain
     - Counted
   * - queue head has the return's tensor and is not lost
     - by class
     - by class
     - the head's set
     - ``CNT_AMAX_SPECIAL`` if zero class or non-finite
   * - queue head has the return's tensor and is lost
     - by class
     - unchanged
     - none
     - ``CNT_AMAX_SPECIAL`` if zero class or non-finite
   * - queue head has another tensor (mismatch)
     - by class, for the return's tensor
     - unchanged
     - none, and the head's set goes FREE if it was not lost
     - ``CNT_PROTO_ERR``, and ``CNT_AMAX_SPECIAL`` if special
   * - queue empty (orphan)
     - unchanged
     - unchanged
     - none
     - ``CNT_ORPHAN`` only

"By class" means the rule of *Witherite-ARE specification*, section *Global amax, history and scale*.
A chunk discarded by a mismatch is counted in neither ``CNT_LOST`` nor ``CNT_CHUNKS``.
A request is lost when a power-down frees its set.
Its return is accepted like any other, and the fabric resends the chunk in full.

Global amax of zero, infinity or NaN
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A return whose exponent field is 0 (zero or subnormal) is shifted into the history, leaves the scale unchanged and is counted in ``CNT_AMAX_SPECIAL``.
A return whose exponent field is 255 (infinity or NaN) leaves both the history and the scale unchanged and is counted the same way.
In both cases the chunk still drains, with the tensor's current scale, which is 0 if no normal return has set it since ``rst_n``.
A chunk of zeros after reset therefore drains as codes 0x00 (or 0x80 for a -0.0 sum) with ``out_scale`` = 0.

APB against the engine
~~~~~~~~~~~~~~~~~~~~~~

Every APB access is performed in one core cycle, and these rules apply in that cycle.

* A W1C write and an event of the same bit in the same core cycle leave the bit set. Bits written with 0 are unchanged.
* An RC read and an increment of the same counter in the same core cycle return the value before the increment and leave the counter at the increment (1, or 2 for ``CNT_LOST``).
* A ``PEERS`` write while ``STATUS.BUSY`` is 1, or in the core cycle in which a set is allocated, answers ``pslverr`` = 1 and changes nothing. Otherwise the new value governs every chunk allocated after the write.
* A ``SCALE_VALUE`` read waits (``pready`` low) while the history pipeline, the clearing after ``rst_n`` or BIST uses the scale macro. It then reads the macro in a cycle the pipeline does not use. A read that meets an update of the same tensor returns the old or the new scale, and the order is free.
* ``SCALE_VALUE`` reads the tensor that ``SCALE_INDEX`` holds when the read is performed.

BIST against functional access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Raise ``mbist_en`` only with the lanes powered and ``STATUS.BUSY`` = 0.
Words already in the egress FIFO may still wait, and they are delivered during BIST.
While the synchronized ``mbist_en`` is high, ``in_ready`` and ``amax_rx_ready`` are low, no lane command is issued and the BIST engines own every macro.
The two ready outputs are low from the fourth ``clk`` edge that samples ``mbist_en`` high.
Sums, history and scales that BIST overwrites are lost, and nothing else is defined until ``rst_n``, which you must apply after BIST and before functional use.
The APB registers stay accessible.
A ``SCALE_VALUE`` read waits until ``mbist_en`` is low and then returns whatever BIST left in the macro.
With the lanes isolated, ``mbist_done`` stays 0, because the clamps force the lanes' done flags to 0.
``mbist_algo`` must not change while ``mbist_en`` is high, and lowering ``mbist_en`` clears every done and fail flag within 12 ``clk`` cycles (the enable's synchronizer, the relays to the lanes, the lanes' engines and the registers of their flags in the top).

Power-down against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~

Power-down begins in the power-down cycle, which starts at the third ``clk`` edge that samples ``pwr_iso_req`` high (two synchronizer stages and the sequencer's own register).
The clamps close in the next cycle, the lane clock gates in the cycle after, and the lane reset and ``pwr_iso_ack`` rise together one cycle later.

.. list-table::
   :header-rows: 1

   * - What is in flight
     - Outcome
   * - a beat offered on ``in``
     - ``in_ready`` is low from the cycle after the power-down cycle until the end of power-up. A beat accepted in the power-down cycle is discarded.
   * - beats in the ingress port register or the skid buffer
     - emptied and lost, counted in no register
   * - a set not FREE (ACCUM, COMPLETE or DRAIN)
     - goes FREE and counts once in ``CNT_LOST``, and ``IRQ_STATUS.LOST`` is set if at least one set counted
   * - a chunk being drained
     - a word is delivered if its drain decision came at least 8 cycles before the power-down cycle. Later drain commands die with the clamps, and their tags are discarded, so the words on ``out`` are beats 0 to n of that chunk in order, and the rest never come. A chunk whose last drain command has not been issued counts in ``CNT_LOST`` and not in ``CNT_CHUNKS``. One whose last drain command was issued counts in ``CNT_CHUNKS`` even if its last words never come. The credits of the discarded commands come back with the reload at power-up.
   * - requests in the queue
     - marked lost
   * - a request being offered on ``amax_tx``
     - stays offered until the fabric takes it, and is pushed as lost
   * - a gather in progress (chunk complete, not yet offered)
     - cancelled, and nothing is offered
   * - a return accepted two or more cycles before the power-down cycle (in the history pipeline)
     - finishes its history and scale update by class, and drains nothing
   * - a return accepted from the cycle before the power-down cycle on
     - pops a lost request and updates the history only, or is a mismatch or an orphan as above
   * - words in the egress FIFO and port register
     - delivered, with the lanes on or off
   * - APB transfers
     - unaffected

Returns are accepted while the lanes are off.
A chunk whose return was in the history pipeline keeps its amax in the history, and the resent chunk adds another entry.

At power-up the egress credits are reloaded in one cycle, the reload cycle, from the free entries of the FIFO and its two head registers (12 in all).
A word that moved into the port register before the reload cycle has already left its entry, and its freed indication, still on its way back to the issuer, is dropped.
A word that moves in the reload cycle still counts as held in the reload, and its indication is kept.
Every entry is therefore counted exactly once, the queue never overflows, and a ready egress runs at full rate after power-up.

Each power sequence runs to its end.
A pulse of ``pwr_iso_req`` that one ``clk`` edge samples high still runs the full power-down, then the power-up.
If ``pwr_iso_req`` falls before ``pwr_iso_ack`` has risen, the power-down finishes, ``pwr_iso_ack`` rises, and then the power-up runs.
If ``pwr_iso_req`` rises during the power-up, the power-up finishes and then the power-down runs.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Every core register, the request queue, the sets, the skid buffer, the egress FIFO, the counters and the registers. It sets the isolation register and asserts the lane reset, and the top then clears all history and scale rows.
     - the APB side of the bridge, which holds a transfer until the core leaves reset
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB slave and the ``pclk`` side of the bridge, except the command it holds for the core
     - every core register and all traffic
   * - lane reset (internal)
     - 16 ``clk`` cycles with the lane clock running
     - every lane control flop, the lane maxima and the lane BIST engine
     - nothing of the lane is kept, since the top has freed every set first

What each reset does alone:

* ``rst_n`` alone ends all traffic. Offers on ``out`` and ``amax_tx`` are withdrawn, words in the FIFO are lost, and every set and request is forgotten. The lanes are isolated and reset, and with ``pwr_iso_req`` low the power-up sequence runs by itself once the reset ends. The fabric must cancel its outstanding amax requests, and any old return that still arrives finds the queue empty and is counted as an orphan.
* ``presetn`` alone ends the APB transfer in progress. Traffic, the registers and ``irq`` go on unchanged. A transfer cut by ``presetn`` may or may not have taken effect in the core, and an RC read cut this way may have cleared its counter.
* The lane reset alone is asserted only by the power-down sequence and by ``rst_n``, and held until the power-up sequence releases it. Its effect at the top ports is the power-down outcome above.

No port accepts a transfer while the logic behind it is in reset.
Each reset passes a two-flop synchronizer, so a "During" column holds only from its reset's synchronized assertion.
A transfer that the core answered just before ``rst_n`` acted still completes with its earlier outcome, up to 4 ``clk`` and 4 ``pclk`` cycles after ``rst_n`` falls.
One may also complete in the first 3 ``pclk`` edges of ``presetn``.

.. list-table::
   :header-rows: 1

   * - Port
     - During ``rst_n``
     - After ``rst_n``
     - During ``presetn``
   * - ``in_ready``
     - 0
     - 0 until the power-up sequence ends
     - unaffected
   * - ``amax_rx_ready``
     - 0
     - 0 until the clearing ends
     - unaffected
   * - ``out_valid``, ``amax_tx_valid``
     - 0
     - 0 until there is a result
     - unaffected
   * - ``pwr_iso_ack``
     - 1
     - 1 until the power-up sequence ends, or while ``pwr_iso_req`` is high
     - unaffected
   * - ``irq``, ``mbist_done``, ``mbist_fail``
     - 0
     - from the new state
     - unaffected
   * - ``pready``
     - 0 for a transfer, which waits
     - the waiting transfer completes
     - 0, no transfer completes

An access in the first cycle after a reset ends behaves as follows.
A beat offered on ``in`` waits for ``in_ready``, and a return offered on ``amax_rx`` waits for ``amax_rx_ready``.
An APB transfer that starts in the first ``pclk`` cycle after ``presetn`` waits while the synchronized reset is still low and then completes normally.
An APB transfer that meets ``rst_n`` waits until the core has left reset and then completes normally.

A ``rst_n`` that begins during an APB transfer, or within four ``pclk`` cycles after it completed, leaves the order free.
The transfer either took effect after the reset or was undone by it.
A read in that window returns the value before or after the reset.
``rst_n`` and ``presetn`` together return every register and port to its reset state.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` passes ``are_reset_sync``, two plain flops on ``clk`` that synchronize both assertion and release.
Synchronizing the assertion keeps a reset edge from ever arriving in mid-cycle at the synchronous-reset flops, where it could cause a false register write.
The minimum length is the sum of these cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - first edge after the asynchronous fall, whose sample may resolve either way
     - 1
   * - two synchronizer flops
     - 2
   * - one active edge of the synchronized reset at every core flop
     - 1
   * - ``rst_n`` minimum
     - 4

``presetn`` passes the same synchronizer on ``pclk``, so it needs 4 ``pclk`` cycles by the same count.
The bridge's four-phase handshake must also be clear before the next transfer.
After ``presetn`` drops the request, the core sees it after 2 ``clk`` edges and drops its acknowledge one cycle later, and the APB side sees that after 2 ``pclk`` edges.
That is 3 x 1.176 + 2 x 10 = 23.5 ns, within the 40 ns of the minimum reset, and the APB side raises no new request before it sees the acknowledge low.
``rst_n`` needs no more for the handshake, because the core side's acknowledge simply resets low and the waiting request is served after the reset.

The lane reset is held for 16 cycles with the lane clock running.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - top lane reset flop to the relay register
     - 1
   * - relay register to the lane's flops (estimate, one lane reset stage)
     - 2
   * - lane clock gate passes its first edge after the enable
     - 1
   * - the deepest lane pipeline runs empty with every valid flag low (``LANE_LMAX_LATENCY``)
     - 10
   * - spare
     - 2
   * - lane reset
     - 16

Running the pipeline empty ensures that the lane's outputs hold their reset values before the clamps open.
