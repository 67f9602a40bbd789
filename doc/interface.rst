graupel-pte interface
=====================

graupel-pte takes the channelizer's sample stream of one receive channel, captures every pulse into one of two
capture buffers, measures it, tests it against a mask template and writes a 20-word record. The record is kept in
a 48-slot ring that the host reads through the register port, and it is sent south on the report chain. This note
gives what is seen at the ports and registers, fully enough to verify the block from it.

All data-path logic runs on ``clk_core`` (150 MHz in release 3.0, 125 MHz in release 2.0). Only the host half of
the register port runs on ``clk_reg`` (25 MHz, asynchronous to ``clk_core``). Every input is sampled and every
output launched on the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 150 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 25 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``smp_valid``
     - in
     - 1
     - clk_core
     - a sample pair is on ``smp_i0``, ``smp_q0``, ``smp_i1``, ``smp_q1``
   * - ``smp_i0``, ``smp_q0``
     - in
     - 12 each
     - clk_core
     - earlier sample of the pair, two's complement
   * - ``smp_i1``, ``smp_q1``
     - in
     - 12 each
     - clk_core
     - later sample of the pair
   * - ``chi_valid``, ``chi_last``, ``chi_data``
     - in
     - 1, 1, 32
     - clk_core
     - report chain from the instance above
   * - ``chi_credit``
     - out
     - 1
     - clk_core
     - one credit pulse to the instance above
   * - ``cho_valid``, ``cho_last``, ``cho_data``
     - out
     - 1, 1, 32
     - clk_core
     - report chain to the instance below
   * - ``cho_credit``
     - in
     - 1
     - clk_core
     - one credit pulse from the instance below
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - clk_reg
     - register request and write enable
   * - ``reg_addr``
     - in
     - 12
     - clk_reg
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains 0 to 6 on ``clk_core``, chain 7 on ``clk_reg``

In functional operation ``scan_en`` and ``test_mode`` are held at 0. ``test_mode`` connects both resets directly
to their pins, bypassing the reset synchronizers, and ``scan_en`` disables every memory.

While a tester shifts, both resets must be held high, because ``test_mode`` gives them straight to every flop.
A bit set on ``scan_in[i]`` before a rising edge of the chain's clock appears on ``scan_out[i]`` after as many
rising edges as chain i has flops.

Sample path
-----------

Envelope
~~~~~~~~

For each sample the envelope is

    e = min(65535, (I\ :sup:`2` + Q\ :sup:`2`) >> s)

where I and Q are the 12-bit two's-complement inputs, the sum is exact (24 bits unsigned) and s is the value of
``SHIFT``, with values 9 to 15 acting as 8. A sample pair is taken in every clock in which ``smp_valid`` is high;
clocks with ``smp_valid`` low do not exist for the detector and the capture. A sample whose shifted sum is above
0xFFFF is clipped, and sets ``CLIPPED`` (see Clipped envelope).

Detector
~~~~~~~~

The detector works on sample pairs (e0 earlier, e1 later). A pair is *high* when e0 or e1 is at least
``OPEN_THRESHOLD``, and *low* when both are below ``CLOSE_THRESHOLD``. It is in one of four states.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - state
     - behaviour for each pair
   * - armed
     - A high pair opens a capture if ``CAPTURE_ENABLE`` is 1, and does nothing if it is 0. If no capture buffer
       is free, the pulse is dropped instead: ``DROP_COUNT`` counts it and the detector goes to blocked.
   * - body
     - The pair is captured. A low pair ends the body and starts the tail with that pair. A capture that
       reaches 1,024 samples closes there with the flag *truncated*, and the detector goes to blocked.
   * - tail
     - The tail captures ``TAIL`` pairs, starting with the low pair, then the capture closes and the detector
       returns to armed. A high pair during the tail is not captured: it closes the capture as it stands (flag
       *cut*) and is treated as in armed in the same clock. With ``TAIL`` = 0 the low pair is not captured and
       the capture closes at once. The detector is armed from the next pair on.
   * - blocked
     - A low pair returns the detector to armed from the next pair on.

A capture that reaches 1,024 samples in its tail also closes there with the flag *truncated*, and the detector goes
to blocked, so a capture of 1,024 samples always carries that flag. When ``CLOSE_THRESHOLD`` is above
``OPEN_THRESHOLD`` a pair can be both high and low. Body and blocked then take it as low, armed and tail as high.

A capture contains, in order, the pre-trigger history, the body (from the opening pair up to the pair before the
first low pair) and the tail. Its length L, in samples, is at most 1,024. The pre-trigger history holds the
2 x ``PRETRIGGER`` samples before the opening pair, or fewer when the buffer that takes the capture became free,
or ``CAPTURE_ENABLE`` was set, less than that many samples earlier (the record gives the count). History is written
only while ``CAPTURE_ENABLE`` is 1. Pulse end is the clock in which the last captured pair is on the sample port.
``PRETRIGGER`` and ``TAIL`` are taken when the capture opens, thresholds and ``SHIFT`` from the next pair that
reaches the detector after a write.

The two buffers alternate: a capture goes to the buffer that the previous capture did not use. After
``rst_core_n`` the first capture goes to buffer 0. A buffer is busy from its capture's open until the engine
releases it. Because the engine releases the buffers in the order in which their captures closed, the buffer due
next is busy only when both are, and the pulse is then dropped.
``PULSE_COUNT`` counts captures opened. ``CAPTURE_ENABLE`` = 0 stops new captures and lets an open one close
normally.

The engine releases a buffer in a single clock, once it has read the capture for the last time. In release 3.0
that clock comes L + 39 clocks after the engine took the capture when the alignment steps through L template
positions (N = L in the engine schedule of *graupel-pte specification*). The buffer is free from the next
clock on, so its busy bit in ``STATUS`` reads 0 and history is written into it from that clock. A pair is judged
by the detector 4 clocks after it is on the sample port, and a pulse opens or is dropped in the clock that judges
its first high pair. While the other buffer is busy, a pulse gets the following.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - first high pair judged
     - outcome
   * - in the release clock or earlier
     - dropped and counted in ``DROP_COUNT``, because the buffer still reads busy
   * - k clocks after the release (k >= 1)
     - captured into the released buffer, with the valid pairs judged after the release clock as its history,
       up to ``PRETRIGGER`` pairs. With a valid pair in every clock that is min(k - 1, ``PRETRIGGER``) pairs,
       so a pulse judged in the first free clock has none.

A pulse never goes into the other buffer. The cases at the engine release (``make side-by-side-cases``) cover
these clocks: a pulse judged one clock before the release, in it, and one, two and four clocks after it, with
``PRETRIGGER`` at 0 and at 3.

Peak and top
~~~~~~~~~~~~

The peak is the largest sample of the body. The top is the truncated mean of the body without its first 4 and
last 4 samples (the guard). A body of 8 samples or fewer has no guarded samples: its top is the peak, and the
record carries the flag *short*. A truncated capture ends its body at its 1,024th sample.

Measurement
-----------

The engine takes one capture at a time, in the order in which they closed. Let e[0] to e[L-1] be the captured
samples and top the value above. The levels are V10 = floor(top x 10 / 100), V50 = floor(top x 50 / 100) and
V90 = floor(top x 90 / 100).

- A rising crossing of level V lies at k when e[k] <= V < e[k+1]. Its fraction is
  floor(64 x (V - e[k]) / (e[k+1] - e[k])).
- A falling crossing of level V lies at k when e[k] >= V > e[k+1]. Its fraction is
  floor(64 x (e[k] - V) / (e[k] - e[k+1])).
- A position is 64 k + fraction, in 1/64 of a sample, so a fraction always lies in 0 to 63. A sample equal to
  the level is the crossing itself (fraction 0) on both edges.

The crossings used are:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - name
     - rule
   * - R50
     - the first rising crossing of V50
   * - R10
     - the last rising crossing of V10 with k no later than R50's
   * - R90
     - the first rising crossing of V90 with k no earlier than R50's
   * - F50
     - the last falling crossing of V50
   * - F90
     - the last falling crossing of V90 with k no later than F50's

Taking R10 and R90 around R50 keeps noise in the pre-trigger history from being read as the edge. From these:

- rise time = R90 - R10, in 1/64 sample, 0 if negative;
- width = F50 - R50, in 1/64 sample, 0 if negative;
- droop = min(1023, floor(1024 x (e[a] - e[b]) / top)) with a = k of R90 plus 1 and b = k of F90, and 0 if
  e[a] <= e[b];
- overshoot = min(1023, floor(1024 x (peak - top) / top)).

A value whose crossings are missing, or whose divisor top is 0, is 0, and the flags say which crossing was missing.
Without R50 there is no R10 or R90, and without F50 there is no F90, so their flags are set as well.

Alignment and mask test
~~~~~~~~~~~~~~~~~~~~~~~

The template in use is ``TEMPLATE_SELECT``, taken when the engine starts on the capture. Template t has a base
B = ``TEMPLATE_BASE[t]``, a length T = ``TEMPLATE_LENGTH[t]`` (values above 1,024 act as 1,024) and a 50% edge E =
``TEMPLATE_EDGE[t]``. Template sample k (k = 0 to T-1) uses mask sample m = (B + k) mod 1024 of the template store,
which holds an upper limit U[m] and a lower limit D[m].

The capture is shifted by d = R50 - 64 E (1/64 sample). With x = k + floor(d / 64) and f = d mod 64, the aligned
sample is

    a[k] = e[x] + floor((e[x+1] - e[x]) x f / 64)

where the floor rounds toward minus infinity. Template sample k is tested when 0 <= x <= L-2, and misses when
a[k] > U[m] or a[k] < D[m]. Window w (0 to 63) counts the misses of k = 16 w to 16 w + 15, so it never exceeds 16.
The record field is 8 bits wide and would saturate at 255. Windows with no tested sample read 0. Without R50 no
sample is tested.

Record
------

Each capture gives one 20-word record. Word 0 goes first on the chain.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - word
     - bits
     - field
   * - 0
     - 31:24
     - ``SEQ``, record sequence number, 0 after core reset, plus 1 per record
   * - 0
     - 23:22
     - ``CHANNEL`` register at the time the record is written
   * - 0
     - 21:20
     - template used
   * - 0
     - 19:9
     - L, capture length in samples (2 to 1,024)
   * - 0
     - 8:0
     - flags, below
   * - 1 to 16
     - 31:0
     - window counts: word 1+j holds window 4j in bits 7:0, 4j+1 in 15:8, 4j+2 in 23:16, 4j+3 in 31:24
   * - 17
     - 31:16
     - top
   * - 17
     - 15:0
     - rise time
   * - 18
     - 31:16
     - width
   * - 18
     - 15:6
     - droop
   * - 18
     - 5:0
     - first window tested
   * - 19
     - 31:24
     - ``SEQ`` again
   * - 19
     - 23:14
     - overshoot
   * - 19
     - 13:8
     - last window tested
   * - 19
     - 7:0
     - pre-trigger samples captured (0 to 62)

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - flag bit
     - name
     - set when
   * - 0
     - truncated
     - the capture reached 1,024 samples
   * - 1
     - short
     - the body had 8 samples or fewer, so the top is the peak
   * - 2
     - no R50
     - no rising 50% crossing, so nothing was aligned
   * - 3
     - no R10
     - R10 missing
   * - 4
     - no R90
     - R90 missing
   * - 5
     - no F50
     - F50 missing
   * - 6
     - no F90
     - F90 missing
   * - 7
     - none tested
     - no template sample was tested (first and last window read 0), which includes every record without R50
   * - 8
     - cut
     - a new pulse closed the tail early

Ring
----

Records are written into slots 0, 1, ... 47, 0, ... of the ring. Word w of slot s lies in bank w mod 4 at bank
address 5 s + w div 4. ``RING_STATUS`` gives the next slot to write and the number of records waiting to be
reported. A record counts as sent, and its slot is free, once its word 19 has been read for the chain, 4 clocks
before beat 19 is on ``cho_``.

While ``REPORT_ENABLE`` is 1 the engine never overwrites a record that has not been sent. With 48 unsent records
the engine waits with its record, the capture buffers fill, and further pulses are dropped and counted. With
``REPORT_ENABLE`` at 0 the ring simply keeps the last 48 records.

Clearing ``REPORT_ENABLE`` takes effect at a record boundary: a record already started on the chain is finished,
its slot stays protected until its word 19 has been read, and every other unsent record is then dropped from the
report queue. If ``REPORT_ENABLE`` is set again before that boundary, nothing is dropped. After ``REPORT_ENABLE``
is set again, reporting starts with the next record written.

Report chain
------------

The chain carries records as 20 beats of 32 bits, with ``cho_last`` on beat 19. A beat is sent in a clock in
which ``cho_valid`` is high, and ``cho_last`` is low in every clock in which ``cho_valid`` is low. Each link has a
receiver buffer of 8 beats and runs on credits:

- The sender holds a credit count, 0 after reset, up to 8. Each ``cho_credit`` pulse (one clock high) adds one,
  each beat sent takes one, and no beat is sent without a credit.
- The receiver waits 4 clocks after its own reset release, then sends 8 credit pulses on ``chi_credit`` in 8
  consecutive clocks, and after that one pulse for each beat that leaves its buffer.
- A beat entering on ``chi_`` leaves on ``cho_`` after exactly two ``clk_core`` edges when the buffer is empty and
  a credit is available.
- A record waiting for credit sends its next beat 2 clocks after the credit pulse if it comes from above, and no
  more than 6 clocks after it if it is the block's own.

Records from above and the block's own records are merged whole: a record once started is sent to its last beat
before another starts. When both are waiting, they take turns. Beats of a record are never reordered, and records
from above keep their order, as do the block's own records. A record goes out on the chain only once it is
complete in the ring, so with credit it is sent as 20 beats in 20 consecutive clocks.

A link carries one beat in every clock while its receiver passes beats on as they arrive. The credit for a beat,
counted from the clock in which the beat is sent to the clock in which the sender can spend that credit again,
comes back within 8 clocks, so a sender that starts with full credit never waits. This holds for the block's own
records as well as for records from above, and between two abutted instances as well as towards the chip's
receiver. On an idle chain every record therefore leaves the bottom of a column in 20 consecutive clocks.

Every instance of a column shares ``rst_core_n``. The chip's report receiver below the column must follow the same
protocol, share ``rst_core_n`` and be released no earlier than the bottom instance.

Register port
-------------

The port is a four-phase handshake on ``clk_reg``:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them.
2. The block does the access in the core domain and raises ``reg_ack``. After a read, ``reg_rdata`` holds the
   data while ``reg_ack`` is high.
3. The host lowers ``reg_req``, and the block then lowers ``reg_ack``.
4. The host raises its next request only after it has seen ``reg_ack`` low.

An access takes a few clocks of each domain. Template and ring accesses wait for their memory port (below), at most
about 1,100 ``clk_core`` clocks. No read has a side effect. Unmapped addresses read 0 and ignore writes, and are
acknowledged as usual.

If the host lowers ``reg_req`` before ``reg_ack`` (after a reset, for example), the access has been done once or not
at all, never with other data, and ``reg_ack`` does not rise for it. A new request is then served only after the
aborted one has been wound up in both domains. A request lowered in the clock in which ``reg_ack`` rises has been
done, and ``reg_ack`` falls at the next edge.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Registers reset by ``rst_core_n``. Bits outside the fields read 0. Writes to them
and to R words are acknowledged and ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 12 44

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - R
     - 0x00030002
     - 31:16 revision (3; releases 1.1 and 1.2 read 0x00020002, release 1.0 0x00010002), 3:0 alignment lanes
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - 0 ``CAPTURE_ENABLE``, 1 ``REPORT_ENABLE``
   * - 0x002
     - ``CHANNEL``
     - RW
     - 0
     - 1:0 channel number carried in every record
   * - 0x003
     - ``SHIFT``
     - RW
     - 0
     - 3:0 envelope shift
   * - 0x004
     - ``OPEN_THRESHOLD``
     - RW
     - 0xFFFF
     - 15:0
   * - 0x005
     - ``CLOSE_THRESHOLD``
     - RW
     - 0
     - 15:0
   * - 0x006
     - ``PRETRIGGER``
     - RW
     - 0
     - 4:0 history in sample pairs
   * - 0x007
     - ``TAIL``
     - RW
     - 0
     - 4:0 tail in sample pairs
   * - 0x008
     - ``TEMPLATE_SELECT``
     - RW
     - 0
     - 1:0
   * - 0x010 + 4t
     - ``TEMPLATE_BASE[t]``
     - RW
     - 0
     - 9:0 first mask sample of template t (t = 0 to 3)
   * - 0x011 + 4t
     - ``TEMPLATE_LENGTH[t]``
     - RW
     - 0
     - 10:0 template length T
   * - 0x012 + 4t
     - ``TEMPLATE_EDGE[t]``
     - RW
     - 0
     - 9:0 50% edge E in template samples
   * - 0x020
     - ``STATUS``
     - R, bit 5 W1C
     - 0
     - 0 capture open, 1 buffer 0 busy, 2 buffer 1 busy, 3 engine busy (from the take of a capture until its
       record is in the ring), 4 report in progress (a record of this block is being sent on the chain), 5
       ``CLIPPED`` (see Clipped envelope)
   * - 0x021
     - ``PULSE_COUNT``
     - RW
     - 0
     - 15:0 captures opened, wrapping; a write subtracts (see Counters)
   * - 0x022
     - ``DROP_COUNT``
     - RW
     - 0
     - 15:0 pulses dropped, saturating at 0xFFFF; a write subtracts, floored at 0 (see Counters)
   * - 0x023
     - ``RING_STATUS``
     - R
     - 0
     - 5:0 next slot to write, 13:8 records waiting to be reported (0 to 48, 0 while reporting is off), 23:16
       next ``SEQ``
   * - 0x400 to 0x7FF
     - template store
     - RW
     - kept
     - mask sample m = address - 0x400: 31:16 upper limit U[m], 15:0 lower limit D[m]
   * - 0x800 to 0xDFF
     - ring
     - R
     - kept
     - slot (address - 0x800) div 32, word (address - 0x800) mod 32; words 20 to 31 and slots 48 and above read 0

Counters
~~~~~~~~

``PULSE_COUNT`` counts one event in each clock in which a capture opens, and ``DROP_COUNT`` one in each clock in
which a pulse is dropped. Only ``rst_core_n`` resets them. A write of V (``reg_wdata[15:0]``; bits 31:16 are
ignored) takes V out of the counter in one clock, together with that clock's event. That clock follows the one in
which the core half of the register crossing decodes the write, and comes before ``reg_ack`` rises:

- ``PULSE_COUNT`` becomes count - V + event, modulo 2^16.
- ``DROP_COUNT`` becomes max(count - V, 0) + event, saturating at 0xFFFF.

A host that reads a counter and later writes back the value that it read therefore keeps every event counted
after its read, and can take counts per measurement interval without a core reset. Writing 0xFFFF to
``DROP_COUNT`` clears it. A write to one counter leaves the other unchanged, and a read changes neither.
``reg_ack`` follows as for any other write.

In release 1.0 (revision 1 in ``ID``) both counters were read-only: a write to 0x021 or 0x022 was acknowledged and
ignored, and only ``rst_core_n`` cleared them.

A counter write is not idempotent, so an access that is aborted or served twice counts as the table below gives.

Clipped envelope
~~~~~~~~~~~~~~~~

``CLIPPED`` (``STATUS`` bit 5) tells the host that the envelope has saturated since the bit was last cleared. It is
set in every clock in which the envelope takes a valid pair of which either sample is clipped, and a clipped pair
on the sample port sets it within 8 ``clk_core`` clocks. Pairs in clocks with ``smp_valid`` low set nothing. The
bit stays set until a write to ``STATUS`` with bit 5 at 1 clears it, in the clock in which the core half of the
register crossing does the write, or until ``rst_core_n``. A write with bit 5 at 0 changes nothing, bits 0 to 4
ignore writes, and a read leaves the bit as it is. ``rst_reg_n`` alone keeps it.

I\ :sup:`2` + Q\ :sup:`2` is at most 2\ :sup:`23`, reached with both inputs at -2048. Nothing clips at a
``SHIFT`` of 8 or more, and at 7 only inputs near full scale do (both at -2048 give 65,536). At ``SHIFT`` 0 a sum
of 0x10000 clips. Records and the report chain are unchanged by ``CLIPPED``, and no record carries it.

In releases 1.0 to 1.2 (revisions 1 and 2 in ``ID``) bit 5 read 0 and ``STATUS`` ignored every write.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - template access during an alignment pass
     - The access waits until the pass ends, so a pass always uses the masks that were in the store when it began.
   * - ring read while a record is written or sent
     - The reporter's reads come first, so that a record on the chain is never interrupted. The writer takes the
       other clocks of each bank and finishes a record within 7 clocks. The register read waits for both.
   * - read of a slot that is being rewritten
     - The words read can come from two records. ``SEQ`` in words 0 and 19 then differ from each other, and the
       host reads the slot again.
   * - configuration write while a pulse is captured
     - Thresholds and ``SHIFT`` act from the next pair. ``PRETRIGGER`` and ``TAIL`` act from the next capture.
   * - configuration write while a capture is measured
     - ``TEMPLATE_SELECT`` and the template registers act from the next capture that the engine starts. ``CHANNEL``
       is taken when the record is written.
   * - ``REPORT_ENABLE`` cleared during a record on the chain
     - The record is finished (see Ring).
   * - counter write in the clock of a counted event
     - Both act: ``PULSE_COUNT`` becomes count - V + 1, ``DROP_COUNT`` max(count - V, 0) + 1 (at most 0xFFFF).
   * - ``DROP_COUNT`` write while it is saturated at 0xFFFF
     - It becomes 0xFFFF - V plus that clock's event, and counts on from there.
   * - counter write aborted by lowering ``reg_req`` before ``reg_ack``
     - V has been subtracted once or not at all, depending on whether the core half had taken the access.
   * - counter write interrupted by ``rst_reg_n`` and served afresh
     - V is subtracted once if the core half had not yet taken the access, else twice, once for each time that
       the core half does it.
   * - counter write interrupted by ``rst_core_n`` and served afresh
     - The reset clears both counters, and the write served afresh then subtracts from 0: ``DROP_COUNT`` stays 0
       (plus any event), ``PULSE_COUNT`` reads 2^16 - V (plus any event) when V is not 0.
   * - clipped pair taken in the clock of a write that clears ``CLIPPED``
     - The bit stays set. Only pairs taken before that clock are cleared.
   * - write clearing ``CLIPPED`` aborted by lowering ``reg_req`` before ``reg_ack``
     - The bit has been cleared once or not at all, depending on whether the core half had taken the access. A
       clip after that clock sets it again.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in their own domain. Each reset also
reaches the other domain's half of the register crossing through a synchronizer there, which synchronizes its
assertion as well as its release and clears that half at a clock edge. A write that the core has started therefore
completes, and ``reg_ack`` falls at a ``clk_reg`` edge. An acknowledge that was already crossing when
``rst_core_n`` is asserted can still raise ``reg_ack``, with the data of the access that the core completed, and
``reg_ack`` then falls within 4 ``clk_reg`` clocks of the assertion.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - Every ``clk_core`` register returns to reset: registers, counters, buffers free, engine idle, ring with no
       unsent record, next slot 0, ``SEQ`` 0, chain empty with no credit. Template, ring and capture memories keep
       their contents. The register crossing is cleared in both halves: ``reg_ack`` falls, and a request that the
       host still holds is served afresh once both halves are out of reset.
   * - ``rst_reg_n`` alone
     - The register crossing is cleared in both halves, as above, and ``reg_ack`` falls at once. The core keeps
       running with its configuration, its counters and ``CLIPPED``.
   * - both
     - As ``rst_core_n``.

No port accepts a transfer while the logic behind it is in reset: samples are ignored, ``chi_credit``,
``cho_valid`` and ``cho_last`` are low from the assertion of ``rst_core_n`` on, without waiting for a clock edge,
and a register request waits. Each reset must be held asserted for at least 4 ``clk_reg`` periods (160 ns), which
covers the two-clock synchronizers of both domains and 20 ``clk_core`` clocks for the chain handshake. A receiver
grants its first credits 4 clocks after its own release, so that a neighbour released a clock later is ready.

Throughput
----------

An L-sample capture holds the measurement and alignment engine for at most 2L/LANES + 88 clocks, where LANES is
the number of alignment lanes (2, given in ``ID``). One 512-sample pulse every 600 clocks is therefore measured
without a drop. The first beat of a record leaves on ``cho_`` no more than L + 72 clocks after pulse end when the
chain is idle, plus any clocks with ``smp_valid`` low before the next pair.
