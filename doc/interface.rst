cckd interface
==============

`cckd` demaps 11 Mb/s CCK symbols received on up to four chains. Each
symbol brings 16 samples per chain at 22 MHz. The block transforms them,
removes the previous symbol's ISI tail, correlates the result with the
channel-weighted spectra of all 64 codewords in four quadrants and emits
the best word and quadrant. This note gives everything that can be seen at
the ports and in the ring registers, with the arithmetic that fixes every
decision bit for bit. The implementation plan gives the units behind them.

Ports
-----

All core ports are sampled and driven on the rising edge of `clk`. Ring
ports use `ring_clk`.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - `clk`
     - in
     - 1
     - core clock, 1.0 GHz
   * - `rst_n`
     - in
     - 1
     - core reset, active low, asynchronous
   * - `smp_valid`, `smp_ready`
     - in, out
     - 1, 1
     - sample handshake
   * - `smp_i`, `smp_q`
     - in
     - 10, 10
     - sample, two's complement
   * - `smp_chain`
     - in
     - 2
     - receive chain of the sample
   * - `smp_sof`, `smp_eof`
     - in
     - 1, 1
     - frame delimiters
   * - `cof_valid`, `cof_ready`
     - in, out
     - 1, 1
     - coefficient write handshake
   * - `cof_addr`, `cof_data`
     - in
     - 12, 64
     - coefficient address and data
   * - `dec_valid`, `dec_ready`
     - out, in
     - 1, 1
     - decision handshake
   * - `dec_data`
     - out
     - 8
     - `{quadrant[1:0], word[5:0]}`
   * - `dec_eof`
     - out
     - 1
     - last decision of a frame
   * - `ring_clk`
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to `clk`
   * - `ring_rst_n`
     - in
     - 1
     - ring reset, active low, asynchronous
   * - `ring_in_valid`, `ring_in_data`
     - in
     - 1, 8
     - ring bytes in
   * - `ring_out_valid`, `ring_out_data`
     - out
     - 1, 8
     - ring bytes out
   * - `test_mode`
     - in
     - 1
     - 0 in functional use and MBIST
   * - `scan_en`
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - `scan_in`, `scan_out`
     - in, out
     - 16, 16
     - scan chains (chain 15 is clocked by `ring_clk`)

A valid/ready transfer takes place on a rising edge at which both are
high. A valid, once raised, must stay high with its data unchanged until
the transfer. Every ready output comes straight from a register.

Resets
------

`rst_n` and `ring_rst_n` are asynchronous and must stay low for at least
four cycles of their own clock. Each passes a two-flop synchroniser. We
call the rising edges of the domain's clock after the pin falls E1, E2 and
so on, and those after it rises R1, R2. The domain's ports close at E3.
From E3 to R2 the readies, `dec_valid` and `ring_out_valid` are low and
ring bytes are dropped, so no transfer is taken or offered. The logic
behind the ports is in reset from E4 to R2, and its registers clear on
these edges. A transfer taken at E2 or before completes ahead of the clear.
A coefficient write lands in its store, and a sample joins the frame in
progress, which the reset then cuts like any other (a `smp_sof` taken at
E2 opens a frame that the reset ends). A reset acts on its own domain only.

The core reset clears the input framing, the transform, the passes,
the decision FIFO, the counters and the core registers. It keeps the
codeword, tail and energy stores. The energies need no reload, and the
codeword and tail stores need none unless MBIST has started since they
were written. Samples that arrive after a core reset are accepted and
dropped until one with `smp_sof` set arrives, so the rest of a frame that
the reset cut cannot misalign the next frame.

The core reset returns `FRAME_CFG` to 0x0F. A source that was not reset
must not start a frame for another chain set until `FRAME_CFG` has been
written again. Such a frame stalls the input until the next core reset.

A ring byte is accepted again from R3 of a ring reset. The ring reset clears the ring node and the ring
registers, and aborts a packet in progress, request or response,
without completing it.

Ring requests to core registers cross on a toggle handshake, which either
reset clears in both domains. A core reset of any length reaches the ring
domain, because the core holds its request to the ring until the ring
acknowledges it. No access is repeated or lost half way after either
reset: an access is either done once or refused. A core-register access
whose last request byte arrives while the core is in reset, or while the
handshake is still leaving reset (up to 12 `ring_clk` cycles after `rst_n`
rises), is refused. A ring reset during a core-register access may let the
access take effect in the core or not, and no response is sent.

`ring_clk` may stop between ring accesses while `ring_rst_n` is high. If a
core reset came meanwhile, core-register accesses may be refused for up to
12 `ring_clk` cycles after `ring_clk` runs again.

Samples
-------

A frame is a sequence of symbols. Each symbol holds exactly 16 samples of
every chain in the frame's chain mask, `x[0]` to `x[15]` in the order of
arrival on that chain. Chains interleave in any order, and a chain may
start the next symbol before another chain finishes the current one, but
never run more than one symbol ahead of another chain of the mask (the
input then stalls and cannot recover).

* `smp_sof` is set on the first sample of a frame, on any chain. It latches
  the chain mask and the shift `s` from `FRAME_CFG` for the whole frame. A
  frame starts only after every sample of the previous frame has been sent.
* `smp_eof` is set on the 16th sample of every chain in the frame's last
  symbol. It is read only on chains in the mask and only on a sample that
  completes its chain's symbol. Elsewhere it is ignored.
* A symbol closes when every chain in the mask has delivered its 16
  samples. A symbol in which any chain of the mask carried `smp_eof` is the
  frame's last.
* Samples of chains outside the mask are accepted and dropped, and their
  `smp_sof` is honoured. Samples outside a frame (after its last symbol and
  before the next `smp_sof`, and after a core reset) are accepted and
  dropped.
* A sample with `smp_sof` arriving inside a frame starts a new frame. The
  symbol that was being assembled is dropped, and the earlier frame ends
  without a `dec_eof`.
* From release 1.2 such a cut sets `CORE_STATUS[4]`. A cut is a sample with
  `smp_sof` that arrives after the frame's own `smp_sof` sample and before
  the sample that closes the frame's last symbol, on any chain, in or out
  of the mask that the new sample latches. A `smp_sof` right after another
  one is a cut too. The first `smp_sof` after a core reset, and one that
  arrives after the last symbol has closed, are not. Samples are framed in
  their order of arrival, so the flag is set 2 cycles after the cut is
  accepted, later by every cycle that the sample waits for a free bank. At
  line rate a ring read whose last byte arrives after the cut returns the
  flag set, because a request reaches the core more than 13 ns after its
  last byte. Writing 1 to bit 4 clears it, and the core reset clears it. Note
  that `CORE_STATUS[0]` stays 1 while the frame is active (Coefficients),
  so a `smp_sof` that arrives after the last symbol has closed can read
  `[0]` at 1 and does not set `[4]`.

`smp_ready` is low in core reset and for 11 cycles after it, so the first
sample can be taken on the 12th edge after R2. It is also low while MBIST
runs and for 11 cycles after it ends. Otherwise it is low only while a
chain's next sample has no free buffer, which needs samples faster than
line rate or `dec_ready` held low (Decisions). At line rate, with
`dec_ready` high, `smp_ready` is never low outside reset and MBIST. Line
rate is 64 samples per 727 cycles in all, whatever the mask, in any
pattern.

Decision arithmetic
-------------------

The stores hold, for every word `w` (0 to 63), chain `c` and bin `k`
(0 to 15):

* the codeword spectrum `C[w][c][k]`, 8-bit two's complement I and Q;
* the ISI tail `T[w][c][k]`, 8-bit I and Q;
* the word energy `E[w]`, 24-bit unsigned.

Spectra and tails are in units of `2^s` bin LSBs, with `s` the frame's
shift (0 to 7). The channel estimator writes `E[w] = 2^s * sum |C|^2` over
the frame's chains and all bins, saturated to 24 bits.

**Transform.** Each chain's samples give `Y[k] = sum x[n] W^(nk)`, with
`W = exp(-j 2 pi / 16)`, computed as a radix-4 transform with one rounding.
Write `n = 4 n1 + n2` and `k = k1 + 4 k2`, all indices 0 to 3.

1. `A[n2][k1] = sum over n1 of x[4 n1 + n2] * (-j)^(n1 k1)`, exact.
2. `B[n2][k1] = A[n2][k1] * w(m)` with `m = n2 k1`, rounded as
   `Re = (ar wr - ai wi + 2^13) >>> 14` and
   `Im = (ar wi + ai wr + 2^13) >>> 14` (`>>>` is an arithmetic shift).
3. `Y[k1 + 4 k2] = sum over n2 of B[n2][k1] * (-j)^(n2 k2)`, exact.

The twiddles `w(m) = (wr, wi)` are `round(2^14 cos(2 pi m / 16))` and
`round(-2^14 sin(2 pi m / 16))`:

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6
     - 9
   * - wr
     - 16384
     - 15137
     - 11585
     - 6270
     - 0
     - -11585
     - -15137
   * - wi
     - 0
     - -6270
     - -11585
     - -15137
     - -16384
     - -11585
     - 6270

Bins are 16-bit two's complement. They cannot overflow, since
`|Y| < 2^14` for 10-bit samples.

**ISI correction.** Let the previous decision of the frame be word `v` in
quadrant `p`. Its rotated tail `R = j^p T[v][c][k]` is formed at 9 bits
(`p = 1` gives `(-Ti, Tr)`, `p = 2` gives `(-Tr, -Ti)`, `p = 3` gives
`(Ti, -Tr)`). Each component of the corrected bin is

    `Y'[c][k] = Y[c][k] - (R << s)`

computed exactly. It always fits 16 bits, because `|Y|` stays below 11,600
and `|R << s|` is at most 16,384, so no saturation is needed. For the first
symbol of a frame `R` is zero.

**Correlation.** For each word,
`acc[w] = sum over chains c in the mask and all bins k of conj(C[w][c][k]) * Y'[c][k]`,
exact, so that `Re = sum (Cr Y'r + Ci Y'i)` and `Im = sum (Cr Y'i - Ci Y'r)`.
The score of word `w` in quadrant `q` is `2 Re(j^-q acc[w]) - E[w]`:

.. list-table::
   :header-rows: 1

   * - q
     - score
   * - 0
     - `2 Re(acc) - E`
   * - 1
     - `2 Im(acc) - E`
   * - 2
     - `-2 Re(acc) - E`
   * - 3
     - `-2 Im(acc) - E`

**Decision.** The decision is the word and quadrant with the largest
score. Among equal scores the lower word wins, then the lower quadrant.

Decisions
---------

`dec_valid` is high while the decision FIFO holds a decision, with
`dec_data` and `dec_eof` of the oldest. The FIFO holds 4 decisions.
Decisions leave in symbol order. `dec_eof` is set on the decision of a
frame's last symbol.

A symbol's correlation starts only when the FIFO holds at most 3
decisions, so no decision is ever dropped. While `dec_ready` stays low the
passes stop after four decisions, the sample buffers fill, and then
`smp_ready` falls.

**Throughput and latency.** Each symbol is correlated in `P` passes,
`P = ceil(64 / LANES)`, of `16 n` cycles, where `n` is the number of chains
in the mask. With samples offered back to back and `dec_ready` high,
consecutive decisions of a frame leave at most `16 n P + 14` cycles apart
(654 cycles with four chains and the block's 7 lanes), against the symbol period of
727 cycles. When a frame starts with the block idle and `dec_ready` high,
its first decision leaves within 1,000 cycles of the last sample of its
first symbol.

Coefficients
------------

A write transfers `cof_data` to the store that `cof_addr` selects.

.. list-table::
   :header-rows: 1

   * - `cof_addr[11:10]`
     - store
     - `cof_addr[9:8]`
     - `cof_addr[7:0]`
   * - 0
     - codeword spectra
     - macro `b`, holding words with `w mod 4 = b`
     - `{w[5:2], c[1:0], k[3:2]}`
   * - 1
     - ISI tails
     - chain `c`
     - `{w[5:0], k[3:2]}`
   * - 2
     - word energies
     - ignored
     - `[5:0]` word, `[7:6]` ignored
   * - 3
     - none
     - ignored
     - ignored

A spectrum or tail row holds the four bins `k = 4 k[3:2] + i`, `i` = 0 to
3, with I of bin `i` in `cof_data[16i+7:16i]` and Q in
`cof_data[16i+15:16i+8]`. An energy write takes `cof_data[23:0]`. A write
to store 3 is accepted and does nothing.

`cof_ready` is low in core reset and for 11 cycles after it, while a frame
is active, while MBIST runs and for 11 cycles after it ends. A frame is
active from the cycle after its `smp_sof` sample is accepted until its
last decision has entered the FIFO and the tail read that follows it has
ended. With the FIFO empty before it, `cof_ready` rises 5 cycles after
`dec_valid` rises with the frame's last decision, at every mask and at 7
and 10 lanes. Coefficients are therefore written between frames, and a
frame that starts while the previous one is active uses the same
coefficients. A write accepted in the same cycle as a `smp_sof` sample
completes before that frame's first correlation, so the frame uses it.
`cof_ready` is high at all other times, so writes stream at one per cycle.

A frame that gets no `smp_eof` stays active until a later `smp_sof` cuts
it, and the frame that cuts it is then active with the same coefficients.
After an abandoned frame the next packet's coefficients therefore cannot
be written during its header. A source that abandons a frame ends its
current symbol with `smp_eof`, so that the frame ends and `cof_ready`
rises.

Ring
----

The ring node is one stop on a byte-wide ring in the `ring_clk` domain. A
request is five bytes, `H D0 D1 D2 D3`, each taken on a rising edge with
`ring_in_valid` high, with any number of idle cycles between them.
`H = {write, addr[6:0]}` and `D0` to `D3` carry 32 bits, least significant
byte first. A read sends any data bytes.

The node answers every request with six bytes on consecutive cycles with
`ring_out_valid` high: `H D0 D1 D2 D3 S`. `H` is the request's header. For
a read, `D` is the register's value; for a write, it is the data written,
also when the write is busy or goes to a read-only register, which keeps
its value and answers done.
The response starts 1 to 16 `ring_clk` cycles after the request's last
byte. Bytes that arrive from a request's last byte until the last byte of
its response, that edge included, are dropped and set
`RING_STATUS.overrun`.

.. list-table::
   :header-rows: 1

   * - S
     - meaning
   * - 0x00
     - done
   * - 0x01
     - refused: any address from 0x40 to 0x7F while the core is in reset or its handshake is leaving reset; nothing changed, `D` is 0
   * - 0x02
     - busy: MBIST start while not idle; nothing changed
   * - 0x03
     - no such register; nothing changed, `D` is 0

Registers 0x00 to 0x3F live in the ring domain, 0x40 to 0x7F in the core
domain. Unlisted fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - `RING_ID`
     - R
     - 0x434B4431
     - constant
   * - 0x01
     - `RING_STATUS`
     - R, W1C
     - 0
     - `[0]` core in reset: 1 while a core-register access would be refused (Resets), `[1]` refused (sticky), `[2]` overrun (sticky)
   * - 0x02
     - `RING_SCRATCH`
     - RW
     - 0
     - `[31:0]` no function
   * - 0x40
     - `FRAME_CFG`
     - RW
     - 0x0F
     - `[3:0]` chain mask, `[6:4]` shift `s`. A mask written as 0 is stored as 0xF
   * - 0x41
     - `MBIST_CTRL`
     - RW
     - 0
     - write: `[0]` start, `[2]` clear reload request. Read: `[0]` running, `[1]` done, `[2]` reload request, `[12:4]` fail per macro
   * - 0x42
     - `ACCESS_COUNT`
     - R, W clears
     - 0
     - `[31:0]` macro accesses, saturating
   * - 0x43
     - `DECISION_COUNT`
     - R, W clears
     - 0
     - `[31:0]` decisions entered into the FIFO, saturating
   * - 0x44
     - `CORE_STATUS`
     - R, W1C (bit 4)
     - 0
     - `[0]` frame active, `[3:1]` decisions in the FIFO, `[4]` cut (sticky, release 1.2)

A read of a core register returns its value at the moment the request
reaches the core. A write takes effect at that moment too. A `smp_sof`
latches `FRAME_CFG` as it is at the edge that accepts it, so a `smp_sof`
between a write's last byte and its response may latch the old or the new
value. `FRAME_CFG` takes effect at the next `smp_sof`, so a
write in mid-frame changes nothing in that frame.

**Access counter.** Every cycle, `ACCESS_COUNT` adds the number of macro
ports that are enabled: the chip enable of each of the eight 256x64
macros, and the read and the write enable of the spectrum buffer. MBIST
accesses count too. With no frame, no coefficient write and no MBIST, no
enable is ever high. A frame with `n` chains costs per symbol `256 n`
codeword reads, `8 n` spectrum writes, `8 n P` spectrum reads and `4 n`
tail reads (1,392 with four chains and the block's 7 lanes, 696 with two). The tail is
read after every decision, the last of a frame included. A symbol that is
dropped before it closes costs nothing. Each codeword or
tail write costs one access, an energy write none.

MBIST
-----

Writing 1 to `MBIST_CTRL[0]` starts MBIST when the core is idle: no frame
active, `smp_valid` and `cof_valid` low and no coefficient write in
flight (one taken in the 2 `clk` cycles before the start reaches the
core). Otherwise the response is busy (0x02) and nothing changes. A start
while MBIST runs, or in the 10 cycles after it ends, answers busy (0x02)
and changes nothing.

MBIST takes the macros from the datapath, runs March C- on all nine at
once at core speed and hands them back. It ends within 3,000 `clk` cycles.
`smp_ready` and `cof_ready` fall on the edge at which the start reaches
the core and stay low until 11 cycles after the end, the edge at which
running clears. Every macro enable is low for 10 cycles after each change
of the MBIST select.

At the start, `MBIST_CTRL` sets running and reload request and clears done
and the fail flags. At the end it clears running and sets done, with a fail
flag for each macro that read a wrong value: bits 4 to 7 for codeword
macros 0 to 3, 8 to 11 for tail macros 0 to 3 and 12 for the spectrum
buffer. The codeword and tail contents are lost, so the reload request
stays set until written as 1 to `MBIST_CTRL[2]`. Energies are kept. A
write of 5 starts MBIST and leaves the reload request set. A clear written
while MBIST runs clears the request although the run goes on, so it is
written only after done. A core reset clears the reload request too.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - coefficient write and a `smp_sof` sample in one cycle
     - both accepted; the frame uses the new coefficient
   * - coefficient write during a frame
     - not possible, `cof_ready` is low
   * - MBIST start during a frame, a coefficient load or with a sample offered
     - refused with busy (0x02)
   * - MBIST start while MBIST runs or in the 10 cycles after it ends
     - refused with busy (0x02), nothing changed
   * - samples or coefficient writes during MBIST
     - not possible, both readies are low
   * - `FRAME_CFG` write in mid-frame
     - done; takes effect at the next `smp_sof`
   * - ring access to a core register in core reset
     - refused (0x01), `RING_STATUS.refused` set
   * - two ring requests overlapping
     - The bytes that arrive in the first one's window are dropped and set
       `RING_STATUS.overrun`. A request starts only after the previous
       response's last byte. One that straddles the end of the window
       leaves the node misframed until a ring reset.
   * - `ACCESS_COUNT` or `DECISION_COUNT` clear and a counted event in one cycle
     - the count restarts from that cycle's events
   * - `dec_ready` low for more than four symbols
     - passes stop, then `smp_ready` falls; no decision is lost
   * - a cut and a write of 1 to `CORE_STATUS[4]` on one core edge (1.2)
     - the flag stays set, so that no cut is lost
   * - a cut and a read of `CORE_STATUS` on one core edge (1.2)
     - the read returns the old value, the next read returns bit 4 set
   * - a core reset during a write to `CORE_STATUS` (1.2)
     - done or refused as under Resets; the flag reads 0 afterwards
   * - a ring reset with the flag set (1.2)
     - the flag is kept
   * - MBIST start with the flag set (1.2)
     - the flag is kept; MBIST neither sets nor clears it

Test ports
----------

`test_mode` is 0 in functional use and MBIST. With `test_mode` at 1 the
reset synchronisers are bypassed, so that both resets follow their pins,
and every clock gate is open while `scan_en` is 1. `scan_en` at 1 shifts
the 16 scan chains by one bit a clock cycle, from `scan_in[i]` to
`scan_out[i]`. Chains 0 to 14 are clocked by `clk`, chain 15 by
`ring_clk`. Every scan flip-flop passes its bit on inverted, so a chain of
odd length delivers its data inverted.
