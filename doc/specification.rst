.. ==========================================================================
.. specification.rst
.. Sorsogon-ACQ acquisition engine specification
.. ==========================================================================

=====================================
Sorsogon-ACQ acquisition engine
=====================================

1 Design
========

Sorsogon-ACQ is the signal-acquisition engine of the LEO navigation
receiver. It takes 4-bit complex samples at 20.46 Msps, forms coherent
intervals of eight blocks of 256 samples, correlates each block with the
code spectrum in the frequency domain, corrects range migration with a
keystone resampler, and accumulates code-phase by Doppler power surfaces
for up to two Doppler-rate hypotheses. Peaks leave on a 32-bit valid/ready
result bus. Ports and registers are specified in the interface document
(*Sorsogon-ACQ interface*), which this document does not repeat.

The block is hardened flat as one level, ``sorsogon_acq``, in sky130 with
the ``sky130hd`` cells and the kit's SRAM macros. Its main figures are
given in the following table.

===================================  ==========================================
Item                                 Value
===================================  ==========================================
Main clock ``clk``                   81.84 MHz, 12.218 ns, four cycles a sample
Register clock ``reg_clk``           50 MHz, 20.000 ns, asynchronous to ``clk``
Scan shift clock                     20 MHz, 50.000 ns, on both clock ports
Transform                            256 points, forward and inverse
Coherent interval                    8 blocks, 2,048 samples, 8,192 cycles
Search of one interval               at most 8,192 cycles
Rate lanes (``LANES``)               1 (parameter, 1 or 2)
Macros                               6 of 512x32, 2 of 256x32
Setup corner                         ss_100C_1v60
Hold corners                         ff_n40C_1v95 and ss_100C_1v60
Uncertainty                          370 ps setup, 50 ps hold, 5% OCV
===================================  ==========================================

2 Operation
===========

2.1 Intervals
-------------

The sample counter counts every valid sample (``smp_valid`` high) modulo
4,096 and restarts at 0 after a main reset. A count of 0 to 2,047 is the
first interval of a pair and 2,048 to 4,095 the second. A capture always
begins with the sample whose count is 0, so interval boundaries stay
aligned to the stream whatever the engine does. Block ``b`` of a captured
interval holds the samples with counts ``256 b`` to ``256 b + 255``.

An interval is processed in two halves of the pair. The first interval is
captured. During the second, which is not captured, the captured interval
is searched. Every second interval of the stream is therefore accumulated.

2.2 Sequence
------------

The sequencer runs the following phases. Each phase needs the whole result
of the one before, so they run one after another.

1. Capture. Each block passes the forward transform, is multiplied by the
   conjugate code spectrum, and is written as one row of the corner-turn
   buffer (row ``b`` for block ``b``) with its exponents (section 3.5).
2. Flush. The transform is fed zeros at one sample a cycle until the eighth
   row has been written.
3. Keystone. For each range-frequency bin the resampler computes eight
   output slow-time samples at the bin's own scale, one a cycle, and writes
   the bin back once all its taps have been read (section 3.7).
4. Inverse. Rows 0 to 7 are read one after another, each from bin 0 to
   bin 255, at one word a cycle, and pass the transform in inverse mode. The outputs are written back in
   place. A flush follows, as in phase 2.
5. Doppler. Each lane reads the eight slow-time samples of every code
   phase, removes its quadratic phase, takes an 8-point DFT, scales the
   power to the fixed scale and adds it into its surface (section 3.8).
   The phase waits while a report is in progress (section 2.4).
6. Report. After the last interval of a dwell the largest cell of each
   lane is reported, then the cells at or above the threshold, up to a
   per-lane cap (section 3.9). The report runs alongside the next capture.

After the Doppler phase the sequencer waits for the next count of 0, and
captures again if ``ENABLE`` is set. A capture is due at every count of 0
while ``ENABLE`` is set. It is made in the armed state and in the Doppler
wait (section 2.4). In the flush, keystone, inverse and Doppler phases it
is not made, and ``LOST`` is incremented. In idle and in the replica load
no capture is due and nothing is counted. A report in progress never
blocks a capture.

2.3 Dwells and configuration
----------------------------

A dwell is ``DWELL_LEN`` accumulated intervals. The first interval of a
dwell writes the surfaces and the others add to them. During the last
interval each lane also tracks its largest cell.

The configuration registers (``DWELL_LEN``, ``THRESHOLD``, ``CAP``,
``KS_SLOPE``, ``RATE`` and ``POWER_SHIFT``) are shadowed. A write changes
the shadow value only. The shadow values are copied to the active set at
the start of every capture that would give the first interval of a dwell,
so a write during a dwell takes effect at the next dwell. When the last
Doppler phase of a dwell ends, the active threshold and caps are copied
again into report registers, and the report uses only these copies. A
report therefore always applies the threshold and caps of its own dwell,
even when software has written new values for the next one.

Clearing ``ENABLE`` lets the interval in progress finish its search, and
its report if it was the last of a dwell. No further capture is made, and
the dwell index returns to 0, so a later ``ENABLE`` starts a new dwell.
This holds also when ``ENABLE`` is cleared and set again within one
search.

2.4 Back-pressure and lost intervals
------------------------------------

A report drains while ``res_ready`` allows. The Doppler phase of the next
interval reads the surfaces that the report is reading, so it waits until
the report has ended, that is until ``REPORT_BUSY`` falls, once the
surfaces have been read, every record taken and every cell over a cap
counted. A waiting Doppler phase must start before the next
capture begins, because the capture rewrites the corner-turn buffer and
its row exponents. The rule is exact. If a capture is due (a sample with
count 0 while ``ENABLE`` is set) while the Doppler phase still waits, the
held interval is discarded, ``LOST`` is incremented, the dwell index is
unchanged, and the new capture starts on time. With ``ENABLE`` clear no
capture is due, so the Doppler phase waits until the report has ended
and then runs. A lost interval never counts towards its dwell.

With ``res_ready`` high, a report ends in about 1,100 cycles a lane, and
in up to about 2,300 cycles with one lane and 4,100 with two when most
cells reach the threshold, because ``CAPPED`` counts one cell a cycle.
Both are well within the capture that the report overlaps, so no interval
is lost at the nominal rate.

2.5 Replica load
----------------

The local replica is loaded once per code. A write of 1 to
``CTRL.REPLICA_LOAD`` is accepted only in idle, that is with ``ENABLE``
clear, the sequencer idle and no report in progress. Otherwise the command
is refused, ``FLAGS.REPLICA_REFUSED`` is set, and nothing else changes.
The ``ENABLE`` bit of that write is written as in any ``CTRL`` write. An
accepted command starts the replica load. The next 256 replica samples
(``rep_valid`` high), from the one taken in on E1 + 3 of the command's
write (interface, section 4.1), or on E1 + 4 when the first synchronizer
stage misses E1, pass the forward transform, a flush follows, and the
conjugate spectrum is written to the code memory. The sequencer then
returns to idle and sets ``STATUS.CODE_LOADED``. Replica samples that
arrive outside the replica load, or after its 256th, are dropped and
counted in ``REP_DROPPED``. A set ``ENABLE`` takes effect after the load.

2.6 Outcomes left free
----------------------

The outcome of the following cases depends on a few cycles of synchronizer
and pipeline timing and is left free. A testbench must accept either
outcome.

- The report ends within 3 cycles of a count of 0 while the Doppler phase
  waits. Either the held interval is discarded or
  the Doppler phase runs and the new interval is not captured. ``LOST``
  is incremented once in both cases.
- A write that sets ``ENABLE`` in idle captures the interval whose count-0
  sample is taken in on the ``clk`` edge after the write takes effect, or
  later (interface, section 4.1). That edge is E1 + 3, or E1 + 4 when the
  first synchronizer stage misses E1, so an interval whose count-0 sample
  is taken in on E1 + 3 is captured or not.
- A sample or replica sample arrives within 4 cycles after ``rst_n``
  rises. It may or may not be counted.

The first replica sample of a load (section 2.5) and the outcomes of the
register port left free (interface, sections 4.2, 5.1 and 5.3) also
depend on the synchronizer.

2.7 Idle
--------

In idle the clock runs, but no capture, search or report takes place, and
every group clock is stopped at its root gate (section 9). Only the
sequencer, register bank, sample counter and result path keep a running
clock.

3 Arithmetic
============

3.1 Notation
------------

All values are two's-complement integers. The following operations define
every rounding, shift and saturation of the engine.

=====================  ====================================================
Operation              Definition
=====================  ====================================================
``asr(x, n)``          ``floor(x / 2^n)``, an arithmetic shift right
``rnd(x, n)``          ``floor((x + 2^(n-1)) / 2^n)`` for n of 1 or more
``sat(x, w)``          ``x`` limited to ``-2^(w-1)`` .. ``2^(w-1) - 1``
``usat16(x)``          ``x`` limited to 0 .. 65,535
``bits(x)``            least n of 1 or more with ``-2^(n-1) <= x < 2^(n-1)``
``round(v)``           ``floor(v + 0.5)`` for a real ``v``
``rev8(j)``            the 8-bit index ``j`` with its bits reversed
=====================  ====================================================

``bits(x)`` is the width that holds ``x``, so ``bits(0) = bits(-1) = 1``
and ``bits(511) = bits(-512) = 10``. A complex value ``z`` has parts
``z.re`` and ``z.im``, and an operation on ``z`` applies to both parts.

3.2 Inputs
----------

A sample enters the transform as ``re = smp_i`` and ``im = smp_q``, each
-8 to 7. A replica sample enters as ``re = rep_data`` (two's complement,
-2 to 1) and ``im = 0``. A flush feeds zeros. A corner-turn word enters
the inverse transform as its aligned 10-bit parts (section 3.6).

3.3 Transform
-------------

The transform is the radix-2^2 form of the radix-4 pipeline described in
the thesis on system-gate equivalents with an FFT processor as reference
(section 2.2.1 for the radix algorithm and section 2.3 for the pipeline).
Its result is defined here on an array ``a[0..255]``, which first holds
the 256 inputs of a block in arrival order. Four stages ``s = 1 .. 4``
follow, with ``M = 256, 64, 16, 4`` and ``Q = M / 4``. Each stage takes
every group of ``M`` elements starting at ``g``, and for ``i = 0 .. Q-1``
computes, with ``x_r = a[g + i + r Q]``::

    t0 = x0 + x2        t2 = x0 - x2
    t1 = x1 + x3        t3 = x1 - x3
    u  = -j t3 (forward)    u = +j t3 (inverse)
    y0 = t0 + t1        y1 = t0 - t1
    y2 = t2 + u         y3 = t2 - u

In inverse mode each ``y`` is then replaced by ``rnd(y, 1)``. In forward
mode it is unchanged. The stage writes::

    a[g + i]       = y0
    a[g + i + Q]   = tw(y1, 2 i)
    a[g + i + 2 Q] = tw(y2, i)
    a[g + i + 3 Q] = tw(y3, 3 i)

where ``-j (p + j q) = q - j p``. For stages 1 to 3, ``tw(z, e)``
multiplies by the stage's twiddle ``w = W_M^e``. Stage 4 has no
multiplier, and there ``tw(z, e) = z``. The multiply is::

    tw.re = rnd(z.re w.re - z.im w.im, 14)
    tw.im = rnd(z.re w.im + z.im w.re, 14)

The twiddles come from one table of 256 entries, ``c(n) =
round(16384 cos(2 pi n / 256))`` and ``s(n) = round(16384 sin(2 pi n /
256))``. For stage ``s`` the entry is ``n = e 4^(s-1)``, so each stage's
table takes every fourth entry of the one before, as in section 2.3.4 of
the same thesis. The forward twiddle is ``(c(n), -s(n))`` and the inverse
twiddle ``(c(n), +s(n))``. Stage 1 uses ``n`` up to 189, stage 2 up to
180 and stage 3 up to 144.

After stage 4, ``a[j]`` holds bin ``rev8(j)``. The pipeline emits
``a[0]`` to ``a[255]`` in that order, and every writer places output ``j``
at bin or time index ``k = rev8(j)``.

The stage shifts are chosen for each block before it enters, from the
headroom of its input format, and are held for the whole block. No scale
changes inside a block, so every butterfly adds values of one scale.
Forward blocks take no shift. Their inputs hold at most 8 in each part,
and the bound after stage 4 is 5,908. Inverse blocks take one shift in
each stage, four in all, which adds 4 to the block exponent. Their inputs
hold at most 512 in each part, and the bound after each stage, twiddle
included, is 1,449, 4,099, 11,594 and 23,188 (before each stage's shift
the second butterfly reaches 46,376, so it is computed on 17 bits). Every value therefore fits
the 16-bit words of the pipeline, and no saturation is needed.

3.4 Code spectrum and code multiply
-----------------------------------

The replica load computes ``C = transform(replica, forward)`` and writes
``conj(C[k])`` to code memory address ``k``. During capture each
transform output ``X[k]`` is multiplied by the stored ``cc = conj(C[k])``
without rounding::

    P.re = X.re cc.re - X.im cc.im
    P.im = X.re cc.im + X.im cc.re

The parts of ``C`` are at most 1,477 in size, so ``P`` fits 26 bits.

3.5 Row writer
--------------

Capture and inverse outputs are written to the corner-turn buffer as
10-bit mantissas with a 6-bit exponent. The writer keeps a running
exponent ``e`` for the row. At the first word of a row, ``e = e0``, with
``e0 = 0`` for a capture row and ``e0 = R + 4`` for an inverse row
(``R`` is the reference exponent of the inverse phase, section 3.6). For
each value ``v`` in output order::

    need = max(0, max(bits(v.re), bits(v.im)) - 10)
    e    = max(e, e0 + need)
    m    = asr(v, e - e0)

The word ``(m.re, m.im, e)`` is written at bin or time index ``k``. The
row's final exponent ``f[r]`` is the value of ``e`` after its 256th word.
The running exponent never falls within a row, so every word's exponent
is at most its row's final exponent. Each word carries the exponent in
force when it was written, because the row's exponent is known only when
the row is complete.

3.6 Alignment of reads
----------------------

At the start of each reading phase (keystone, inverse and Doppler) the
reference exponent ``R`` is set to the largest of the eight final
exponents ``f[0..7]``, and it is held for the whole phase. Every word that
is read, with mantissa ``m`` and exponent ``e``, is aligned to ``R``::

    x = asr(m, min(R - e, 15))

All samples that a phase combines, across rows and within a row, are
therefore on one scale, ``2^R``, and every result of that phase carries
that one exponent. The alignment before the interpolator and before the
DFT puts all eight slow-time samples on the scale of the largest row.

3.7 Keystone
------------

The slope ``a`` is ``KS_SLOPE`` as a signed 12-bit value. For bin ``k``,
with ``k' = k`` below 128 and ``k - 256`` from 128 on, the scale is::

    scale = 4096 + asr(a k', 8)          (unsigned, 12 fraction bits)

and for the outputs ``m = 0 .. 7`` the position is ``p = m scale``,
formed by adding ``scale`` once per output. With ``n0 = floor(p / 4096)``
and ``mu = floor(p / 64) mod 64``, the four taps are the aligned samples
of rows ``n0 - 1 + t``, ``t = 0 .. 3``, at bin ``k``. A tap outside rows
0 to 7 is zero, and its bank is not read. The output is::

    y = sat(rnd(h0 x0 + h1 x1 + h2 x2 + h3 x3, 8), 10)

with the coefficients ``h_t = round(256 L_t(mu / 64))`` of cubic Lagrange
interpolation on the nodes -1, 0, 1 and 2::

    L0(u) = -u (u - 1) (u - 2) / 6
    L1(u) = (u + 1) (u - 1) (u - 2) / 2
    L2(u) = -(u + 1) u (u - 2) / 2
    L3(u) = (u + 1) u (u - 1) / 6

Output ``m`` of bin ``k`` is written to row ``m`` at bin ``k`` with
exponent ``R``. The eight outputs of a bin are held until its last output
has been computed, and are written while the next bin is read, so no tap
is overwritten before it is read. After the keystone phase every row's
final exponent is ``R``. A slope of 0 gives a scale of exactly 1, ``mu =
0`` and ``h = (0, 256, 0, 0)``, so the rows pass unchanged.

3.8 Doppler lanes
-----------------

For each code phase ``c = 0 .. 255``, the slow-time samples ``x_m`` are
the aligned words of rows ``m = 0 .. 7`` at time index ``c``. Lane ``l``
has the rate ``rho = RATE.LANEl`` (0 to 63) and removes the phase
``2 pi q / 64`` with ``q = (rho m^2) mod 64``::

    cr = round(512 cos(2 pi q / 64))    sr = round(512 sin(2 pi q / 64))
    x'.re = rnd(x.re cr + x.im sr, 9)
    x'.im = rnd(x.im cr - x.re sr, 9)

It then takes the 8-point DFT with ``d(n) = round(256 e^(-j 2 pi n / 8))``,
that is 256, 181 - 181j, -256j, -181 - 181j, -256, -181 + 181j, 256j and
181 + 181j::

    X_b = rnd(sum over m of x'_m d((m b) mod 8), 8)     for b = 0 .. 7

The sum is exact, and is rounded once. The power ``w_b = X_b.re^2 +
X_b.im^2`` is scaled from ``2^(2R)`` to the fixed scale with the shift
``h = 2 R - POWER_SHIFT``::

    v_b = usat16(w_b 2^h)               when h >= 0
    v_b = usat16(floor(w_b / 2^(-h)))   when h < 0

Cell ``(c, b)`` of the lane's surface becomes ``v_b`` in the first
interval of a dwell and ``usat16(S + v_b)`` in the others.

During the last interval of a dwell the lane tracks its largest cell, in
the order of code phase, then bin. A cell replaces the one held only when
it is strictly larger, so the first of equal cells is kept. Cell (0, 0)
is always a candidate, even when it is 0.

3.9 Report
----------

The report sends, in this order:

1. the largest cell of each lane, lane 0 first (a peak record);
2. for each lane in turn, every other cell at or above the report's
   threshold, in the order of code phase, then bin, while the lane's count
   of such records is below its cap.

Cells beyond a lane's cap are not sent and each one increments
``CAPPED``. A cap of 0 sends peaks only. The record format is given in the
interface document.

4 Cycle budget
==============

The cycle budget of the search is given in the following table, for one
sample every four cycles in capture. The fixed latencies are those of the
RTL and are measured by the testbench's workload.

=========================================  =============================
Phase                                      Cycles
=========================================  =============================
Flush of row 7, one sample a cycle         256 + transform latency
Keystone, 256 bins x 8 outputs             2,048 + pipeline
Inverse, 8 rows x 256, then flush          2,304 + transform latency
Doppler, 256 code phases x 2 cycles        512 + pipeline
Total, planned                             about 5,300
Limit                                      8,192
=========================================  =============================

A Doppler phase that waits for a report adds its wait to the search. The
register ``SEARCH_CYCLES`` holds the cycles from the end of capture to the
end of the Doppler phase of the last search.

5 Memories
==========

5.1 Instances
-------------

Every SRAM stands behind one wrapper per macro type (``acq_sram_512x32``
and ``acq_sram_256x32``). Port 0 is the read/write port and port 1 the
read port. The instances are listed in the following table.

===============  ===============================  ==================  ============
Instance         Macro                            Content             Ports used
===============  ===============================  ==================  ============
``u_delay``      sky130_sram_1kbyte_1rw1r_32x256  first-stage line    0 write, 1 read
``u_codespec``   sky130_sram_1kbyte_1rw1r_32x256  conjugate spectrum  0 only
``u_bank0..3``   sky130_sram_2kbyte_1rw1r_32x512  corner-turn rows    0 write, 1 read
``u_surfa``      sky130_sram_2kbyte_1rw1r_32x512  lane bins 0 to 3    0 write, 1 read
``u_surfb``      sky130_sram_2kbyte_1rw1r_32x512  lane bins 4 to 7    0 write, 1 read
===============  ===============================  ==================  ============

Each lane has its own ``u_surfa`` and ``u_surfb``. Read data leaves a
macro after the falling clock edge, so every read has half a cycle
(6.109 ns) to its capture register. Address, data and enables are driven
from registers for a whole cycle. The write mask is always all ones.

5.2 Word formats and address maps
---------------------------------

The word formats and address maps are given in the following table.

==============  =====================================  =================================
Memory          Address                                Word
==============  =====================================  =================================
delay line      ``n mod 128``                          [31:16] re, [15:0] im
code spectrum   bin ``k``                              [31:16] cc.re, [15:0] cc.im
bank ``r % 4``  ``256 (r / 4) + k`` for row ``r``      [25:20] exponent, [19:10] re,
                                                       [9:0] im, [31:26] zero
surface a       ``2 c + b / 2`` for bins 0 to 3        [15:0] even bin, [31:16] odd bin
surface b       ``2 c + (b - 4) / 2`` for bins 4 to 7  [15:0] even bin, [31:16] odd bin
==============  =====================================  =================================

5.3 Reads and writes of one address
-----------------------------------

No macro reads and writes one address in the same cycle. The reason for
each memory is given below, and an assertion in each wrapper fails on any
such cycle.

- Delay line. At the ``n``-th advance the line writes address ``n mod
  128`` and reads address ``(n + 4) mod 128``, which holds the word that
  the advance ``n + 4`` needs. Read data arrives three cycles after its
  advance, and advances can come every cycle, so the line reads four
  advances ahead and queues the words until they are used. The two
  addresses always differ.
- Code spectrum. Only port 0 is used, for reads in capture and writes in
  replica load, which never overlap.
- Banks. Capture and flush only write. The keystone reads bin ``k + 1``
  while it writes bin ``k``. The inverse phase reads row ``r`` while it
  writes an earlier row, which lies in another bank or was finished at
  least 500 cycles before. The Doppler phase only reads.
- Surfaces. The Doppler phase writes code phase ``c`` a fixed number of
  cycles after it read it, while it reads a later code phase. The report
  only reads.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

``clk`` times every unit and macro. ``reg_clk`` times only the front end
of the register port. The two are asynchronous. In scan shift both clock
ports carry the 20 MHz shift clock.

6.2 Resets
----------

Both resets assert asynchronously and release through a two-stage
synchronizer in their own domain. Each reset is held low for at least one
cycle of its own clock. Each clock group of the main domain takes its
reset from a two-stage synchronizer of its own, fed by the main
synchronizer, so that its reset net stays inside the group. The groups
leave reset together, two cycles after the sequencer and register bank.
With the register port change (section 17), the front end's synchronizer
takes ``reg_rst_n`` ANDed with the main synchronizer's output, so the
main reset resets the front end at once, and the front end leaves reset
after the register bank. In scan mode the
synchronizers are bypassed, so the reset ports drive the registers
directly. A reset of one domain alone does the following.

- ``rst_n`` aborts capture, search and report, clears every register of
  the register bank to its reset value, empties the result path (a record
  on the bus is dropped and ``res_valid`` falls at once), and restarts the
  sample count, so interval alignment restarts with it. Memory contents
  are kept, but ``STATUS.CODE_LOADED`` is cleared. With the register
  port change it also resets the register front end, so both halves of
  the handshake are cleared together. The acknowledge of the register
  port is held low until the main domain is out of reset, and no register
  transfer is accepted while the logic behind it is in reset. Interface,
  section 4.2, gives which transfers in flight across the reset are
  answered and which are performed after it.
- ``reg_rst_n`` resets only the front end. It loses the acknowledge of a
  transfer in flight. A request that the main domain has already sampled
  completes there with the address and data of that request, because the
  front end's address, direction and write-data registers have no reset.
  The main-domain registers keep their values. After its reset the front
  end accepts no request until the synchronized acknowledge is low.

6.3 Modes
---------

The sign-off modes are ``func`` and ``shift``. In ``func``, ``scan_en``
and ``scan_mode`` are 0. In ``shift`` both are 1, and every root gate
passes the clock through its scan enable. The ungated tap's gate copy
passes it through its enable, which is tied high (section 9).

6.4 Register port crossing
--------------------------

The register port crosses to ``clk`` by a four-phase request and
acknowledge. The request and the acknowledge each pass two synchronizer
stages. Address, direction and write data are captured in ``reg_clk``
when a request is accepted and held until the next request is accepted,
which happens only after the acknowledge has returned low. The main
domain reads them only while its synchronized request is high, so they
are stable whenever they are used. Read data is held in ``clk`` from the
access until the request falls, and is captured in ``reg_clk`` when the
synchronized acknowledge rises. With the register port change, the main
reset clears the request, the acknowledge and the read data in both
domains at once, and after it the front end takes no request until the
synchronized acknowledge is low.

With the register port change, a request that the front end has taken also
stays raised to the main domain until its acknowledge has come, even when
``reg_req`` falls first. A requester lowers a request before it is
answered only when the front end was reset after answering it and took it
again. The front end then answers only a request that ``reg_req`` has held
since it was taken, so the access is performed without an answer, and the
next request is taken once its acknowledge has returned low. The wait
always ends, because the main domain acknowledges every request that it
sees while out of reset, and the main reset resets the front end too.
Neither half is therefore left holding a step of the handshake that the
other has lost. The main synchronizer's reset reaches the front end's
reset synchronizer as a further crossing, released through its two stages.
Every crossing is bounded in the constraints by one ``clk`` period with
the clock latency ignored.

7 Units
=======

7.1 Unit table
--------------

The RTL is organized in the units of the following table, one module per
file. The group is the root clock gate that clocks the unit.

=================  ================================================  ==========
Unit               Function                                          Group
=================  ================================================  ==========
``acq_fft``        input select, radix-2^2 pipeline, delay line      transform
``acq_code``       code multiply, code memory, replica write         transform
``acq_corner``     row writer, banks, read hub, inverse and          corner
                   Doppler readers, reference exponent
``acq_keystone``   position accumulators, crossbar, interpolator,    corner
                   write-back
``acq_lane``       phase removal, DFT, power, surface, peak          lane ``l``
``acq_result``     report sequencer, record queue, result bus        free
``acq_regs``       register bank, shadow and report copies           free
``acq_reg_port``   request/acknowledge front end                     ``reg_clk``
``acq_ctrl``       sample counter, sequencer, group enables          free
=================  ================================================  ==========

Wrappers: ``acq_sram_512x32``, ``acq_sram_256x32``, ``acq_clock_gate``
(``sky130_fd_sc_hd__sdlclkp_4``), ``acq_sync`` (two-stage synchronizer)
and ``acq_reset_sync``.

7.2 Phase control
-----------------

The sequencer starts each phase with a one-cycle pulse to the unit that
runs it and waits for that unit's one-cycle done pulse. A group clock runs
from the cycle before a pulse is sent into the group until two cycles
after the last pulse that the group sends back, so every pulse across a
group boundary is exactly one cycle long on both sides.

The transform advances once for each input: a captured sample, a replica
sample, an aligned word from the inverse reader, or a flush zero at one a
cycle. Every register of the pipeline moves only on an advance, so its
latency is a fixed number of advances. A clear at the start of each phase
restarts its block position, and its first valid output comes after that
latency. The code unit and the row writer are free-running pipelines that
carry a valid flag with each word.

Reads of the banks follow one timing. A reader presents an address in
cycle ``t``. The corner unit registers it onto the macro pins, the macro
samples it at the end of cycle ``t + 1``, the read data is captured beside
the macro at the end of cycle ``t + 2``, and the aligned value is
registered at the end of cycle ``t + 3``. The reader receives it in cycle
``t + 4``.

8 Floorplan
===========

The floorplan follows the data flow, from the samples at the south-west to
the result bus at the north-east. Its outline was fixed at RTL freeze from
the measured cell area (section 13).

8.1 Size
--------

The rate lanes set the size. The first synthesis gave the counts of the
following table, against a planned 39,000 cells. ``LANES`` is 1, the value
that comes nearest the plan. One lane searches one rate hypothesis per
interval, and uses two of the ten macros of a two-lane build.

=======  ======  =========  ===========  ===================
LANES    Cells   Registers  Cell area    Macros
=======  ======  =========  ===========  ===================
2        65,356  10,875     0.629 mm2    8 of 512x32, 2 of 256x32
1        53,956  9,274      0.519 mm2    6 of 512x32, 2 of 256x32
=======  ======  =========  ===========  ===================

8.2 Outline
-----------

Utilization is the standard-cell area (cells and taps, no fill or decap)
over the core area not covered by macros. At RTL freeze the placed cells and
taps took 619,843 um2, and the macros cover 6 x 683.1 x 416.54 + 2 x 479.78
x 397.5 = 2,088,656 um2. At 45% the cells need 1,377,429 um2 of free area,
so the core may cover at most 3,466,085 um2, which is 1,520.1 um by
2,280.2 um at 3:2. With a margin of 10 um the die is 1,540.1 um by
2,300.2 um, and its area may not exceed 3,543,000 um2.

The core is cut down to whole sites (0.46 um) in x and whole rows (2.72 um)
in y, so that neither side exceeds the frozen figure. Its origin is moved up
to the next site in x and to the next met1 track (0.34 um) in y, which keeps
the pins of every cell on the routing tracks. An origin on a whole row
(10.88 um) would put the die at 3,543,909 um2, over its limit, and a width
rounded to the nearest site (3,305 sites) would exceed the frozen width.
The outline that results is given in the following table.

====================  ===================================  ========================
Item                  Rule                                 Value
====================  ===================================  ========================
Core origin, x        next site at or above 10 um          10.12 um
Core origin, y        next met1 track at or above 10 um    10.20 um
Core width            whole sites within 1,520.1 um        3,304 sites, 1,519.84 um
Core height           whole rows within 2,280.2 um         838 rows, 2,279.36 um
Core area             at most 3,466,085 um2                3,464,263 um2
Height over width     1.5 within 0.2%                      1.4997
Die                   core and its origin on both sides    1,540.08 x 2,299.76 um
Die area              at most 3,543,000 um2                3,541,814 um2
====================  ===================================  ========================

The tolerance of 0.2% on the sides covers one row of rounding (0.12% of
the height) and one site (0.03% of the width). The floorplan check holds
the placed layout to the core area, the die area and the sides.

The long side is vertical, because two 683.1 um macros fit across the short
side. They leave 153.6 um of the core for the two edge strips of 22.1 um
and a central channel of 109.5 um, 8.3 um narrower than on the first
outline of 1,528 um by 2,293 um. The wires between the read hub, the lane
band and the transform band run past the macros in the strips, which
overflowed at 20 um when logic was placed in them (run r16), so soft
blockages keep the placer out of the strips beside rows 2 to 4. Strips of
30 um left a central channel of 102 um, which overflowed at the read hub
(run r23). With blocked strips, widths of 20 to 25 um and gaps of 60 to 80
um between the row 1 macros overflowed at the mouths of the central
channel, and 22 um with a 70 um gap routed (run r38).

8.3 Macro rows
--------------

The macros stand in four rows from south to north, each with a west and
an east macro, as given in the following table.

=====  ===================  ====================================  ===========================
Row    West                 East                                  Band or channel below
=====  ===================  ====================================  ===========================
1      transform logic      ``u_delay``, 70 um, ``u_codespec``    296.9 um, transform
2      ``u_bank0``          ``u_bank1``                           52.7 um, bank writes
3      ``u_bank2``          ``u_bank3``                           87.2 um, read hub
4      ``u_surfa``          ``u_surfb``                           52.7 um, bank 2 and 3 writes
=====  ===================  ====================================  ===========================

The rows take 397.5 + 3 x 416.54 = 1,647.1 um of height, and the channels
52.7 + 87.2 + 52.7 um take 192.5 um. The remaining 439.7 um is split
between the transform band at the south edge (296.9 um) and the lane band
at the north edge (142.9 um), which also holds the result path beside the
north-east corner. The port 0 write buses of the banks and surfaces turn
out of the central channel into the channels between rows 1 and 2 and
between rows 3 and 4. On the 45% outline the mouth of the second
overflowed at 45.8 um (run r52), so both channels are one macro grid step
(6.9 um) higher, taken from the two bands. Banks 0 and 1 face port 1 north, and banks 2 and 3 are
mirrored to face it south, so all 128 read data bits meet in the read hub
between rows 2 and 3. East macros are mirrored about the vertical axis,
so the port 1 address pins of all four banks and both surfaces face the
central channel. Macros are only turned by R0, MX, MY and R180. Every
macro edge with used pins faces a channel of at least 20 um. Placement
blockages keep cells out of the 10 um beside every such edge. Soft
blockages keep cells out of the mouths of the channels between rows 2 and
3 and between rows 3 and 4, from 20 um west to 20 um east of the central
channel, because the mouth between rows 3 and 4 overflowed global routing
5 um west of the central channel when logic filled it (run r57).

8.4 Regions and pins
--------------------

The transform, about 0.25 mm2 of cells with its delay-line flip-flops,
takes the south band, the row 1 area west of the small macros and the
south end of the central channel. The corner-turn unit and the keystone
take the channels between rows 1 and 2 and between rows 2 and 3 and the
central channel beside rows 2 and 3. The lane takes the central channel
beside row 4 and the north band, and shares the channel between rows 3
and 4, which also carries the write buses of banks 2 and 3. No region is placed above 60% before the clock tree.
The central channel holds the clock trunk, the four position accumulator
copies beside their banks, and the vertical buses.

Standard-cell area against placeable area for each region of the legal
placement of run r53 is given in the following table. A cell counts in the
region that holds its centre, and placeable area leaves out the macros and
the hard keep-outs beside their pin edges.

===============  =========================================  ==========  ===========  =======
Region           Area                                       Cells       Placeable    Density
===============  =========================================  ==========  ===========  =======
channel0         transform band, south edge                 242,670     440,845      55.0%
row1_logic       row 1, west of ``u_delay``                 103,384     181,983      56.8%
row1_gap         row 1, between the two small macros        11,061      20,026       55.2%
row1_east        row 1, east of ``u_codespec``              459         4,802        9.6%
channel1         between rows 1 and 2                       24,808      55,177       45.0%
west_strip2      west edge strip beside row 2               300         5,032        6.0%
spine2           central channel beside row 2               19,594      37,272       52.6%
east_strip2      east edge strip beside row 2               314         5,032        6.2%
channel2         read hub, between rows 2 and 3             48,389      103,545      46.7%
west_strip3      west edge strip beside row 3               273         5,032        5.4%
spine3           central channel beside row 3               22,075      37,272       59.2%
east_strip3      east edge strip beside row 3               221         5,032        4.4%
channel3         between rows 3 and 4                       19,415      51,111       38.0%
west_strip4      west edge strip beside row 4               260         5,032        5.2%
spine4           central channel beside row 4               20,980      37,272       56.3%
east_strip4      east edge strip beside row 4               292         5,032        5.8%
channel4         lane band, north edge                      108,497     202,662      53.5%
===============  =========================================  ==========  ===========  =======

Areas are in um2. The central channel is the densest region beside rows 3
and 4, and global routing overflows at its tightest segment (run r53), so
its density, not the outline's 45%, sets its routing.

Samples and replica enter the west edge beside the transform, and ``clk``
enters the west edge at mid-height. The result bus leaves the east edge
within 100 um of the north-east corner, so that the ECO revision moves
pins and port buffers, not registers. The register port, scan ports and
the other clock and reset ports sit on the south edge. Signals route on
met1 to met4, and met5 carries chip power.

9 Clock tree and gating
=======================

Root clock gates (``sdlclkp_4``) stop whole groups: the transform with its
two macros, the corner-turn and keystone with the banks, and each lane with
its surfaces. The sequencer, register bank, sample counter and result path
are never stopped, so a record that waits on ``res_ready`` is never frozen
on the bus. Synthesis may add leaf gates of the same type for register
enables, and at the effort that the flow uses it adds none, so the root
gates alone stop the groups. Every root gate takes its scan enable from
``scan_en``, so every chain shifts.

The trunk is built by the flow, not by the tree builder. A ``clkinv_4``
and a ``clkinv_16`` beside the ``clk`` pin drive the trunk wire, about
60 um north and 760 um east on met3 and met4 at double width and spacing,
to the distribution point in the central channel at the read hub. Each
gated group is split into at most four taps of up to 2,500 loads by their
places (twelve taps on r71). Every tap of a gated group has a root gate of
its own at the distribution point, all on the group's enable, so the whole
tap stops in idle. The ungated registers form one tap. It starts from a
copy of the root gate whose enable is tied high and whose scan enable is
tied low, so that it passes the clock in every mode. The copy and its tie
cell are there only to give the ungated tap the gated taps' delay up to
its head at every corner (0.39 ns against 0.36 to 0.40 ns at the slow
corner and 0.12 ns against 0.11 to 0.12 ns at the fast one on r71). The
copy has no counterpart in the RTL, and the equivalence links of the
routed netlists read it as an enable tied high. Each gate drives a
``clkbuf_16`` head beside it, which drives the branch wire to the root of
its tree. The tree builder builds the whole tree below each head, branch
and local tree together, with inverter roots, and chooses where the
branches cross the first macro row. The gated trees and the ``reg_clk``
tree take no non-default rule, because with the rule on the gated trees'
upper levels too few tracks were left in the central channel beside the
read hub for the signal nets. The trunk and the ungated tree keep double
width and spacing. The ungated tap's tree is built with clusters of at
most 40 registers within 200 um, which takes less wire and fewer cells in
idle.

At the tree stage, on placement estimates at the slow corner, taps whose
mean arrival lies more than 0.2 ns before the latest tap's get delay cells
in front of their head, whose smallest step is about 0.2 ns. Routing then
moves the tap means by up to 0.14 ns. On the routed layout the check holds
the group means to within 300 ps at the slow corner and the registers on
port paths to within 300 ps of the mean at every corner.

The ``reg_clk`` tree keeps its own delay. In functional mode the two
clocks are asynchronous and their crossings are bounded with the latency
ignored (section 6.4). In shift mode the tester drives both clock ports
from one source, and the constraints give each port a shift clock of its
own with the same bounds and no hold check between them. That exception
holds because no timed input of one tree is written from the other in
shift. The floorplan check shows that every scan chain holds the
registers of one clock alone and that every scan flip-flop is on a chain
(section 11). The sign-off crossing check finds no crossing but the two
synchronizers and the two qualified buses of section 6.4, and with the
register port change (section 17) the main synchronizer's reset into the
front end's reset synchronizer, each ending on registers, and every register is a scan flip-flop whose data input
``scan_en`` deselects in shift. The hand-off constraints of the shift mode
carry the exception.

The group enables are registered in the sequencer and are set one cycle
before the first cycle that the group needs. Every group clock also runs
while the main reset is held, so that every register of a group takes its
reset at a clock edge. The group clocks run in the phases of the following
table.

=============  =================================================
Group          Clock runs in
=============  =================================================
transform      capture, flush, inverse, replica load
corner         capture, flush, keystone, inverse, Doppler
lane ``l``     Doppler, report
=============  =================================================

The insertion delay is at most 3.5 ns at the slow corner to every
register and macro clock pin, and the plan aims at 3.2 ns after routing.
Its parts on the routed layout r71 are given in the following table, as
late arrivals at ss_100C_1v60 over the 12 gated taps and the ungated one.
The delay cells stand only in front of the lane and corner taps' heads.

=====================================  =================  =================
Part                                   Gated taps         Ungated tap
=====================================  =================  =================
Trunk, pin to distribution point       0.72 ns            0.72 ns
Root gate or its copy                  0.36 to 0.40 ns    0.39 ns
Delay cells                            up to 0.54 ns      none
Head                                   0.28 to 0.50 ns    0.35 ns
Tree below the head, mean              0.91 to 1.50 ns    1.27 ns
Latest register                        3.003 ns           2.773 ns
=====================================  =================  =================

Gated and ungated groups are balanced to within 300 ps, and registers on
port paths lie within 300 ps of the mean arrival.

Idle standard-cell power is at most 15% of full load, and the plan aims
at 11% without more full-load power than layout r65's 40.751 mW. Its parts
on layouts r65 and r71 are given in the following table, from the bench's
``idle`` and ``workload`` runs on the sign-off netlist and typical
extraction. The rest is mostly the internal clock power of the 646
ungated registers, which no tree change removes. On r71 the aim is missed
by 0.34 mW of idle power.

=====================================  ===============  ===============
Part                                   r65              r71
=====================================  ===============  ===============
Trunk                                  0.112 mW         0.078 mW
Ungated taps, gates and trees          2.559 mW         1.838 mW
Root gates and gated trees             0.040 mW         0.039 mW
Rest of the standard cells             2.861 mW         2.775 mW
Idle, total                            5.572 mW         4.730 mW
Full load                              40.751 mW        39.879 mW
Idle against full load                 13.67%           11.86%
=====================================  ===============  ===============

10 Power grid
=============

Standard-cell rows use met1 rails. Vertical met4 straps run in the
channels, and horizontal met5 straps cross the whole block over the
macros and join the macros' met4 supply pins. The met5 straps are the
block's supply pins, fed by the chip grid. Static drop is at most 3% per
rail, with each macro taken at 5 mW. The block is flat, so the whole
limit is its own, and no share goes to another level.

11 Scan
=======

All flip-flops are scan flip-flops in eight chains, chains 0 to 6 in
``clk`` and chain 7 in ``reg_clk``. Chains are stitched by location after
the first global placement, and no chain ends on a synchronizer's first
stage. The scan ports stand in the RTL, with ``scan_out`` tied low until
the chains are stitched.

Capture is not a sign-off mode. The ``reg_clk`` tree arrives about 1.6 ns
before the ``clk`` tree at the slow corner (section 9), so a capture cycle
in which one tester clock drives both ports must mask the registers at the
ends of the register port's crossings, or pulse the two clocks apart.

12 ECO revision
===============

The second revision moves the result bus to the north edge, raises its
output delay and the ``res_ready`` input delay to 55%, and raises the
sample input delay to 50%. It is applied to the routed and filled layout
of the first revision of the same release, whose clock tree, macros and
outline it keeps frozen. Each release rebuilds both revisions, so release
1.1 applies the ECO to layout r71, with the clock tree of section 9. The
ECO changes neither the RTL nor the constraints and scripts of the first
revision, so that the first revision can always be rebuilt. The ECO is a
stage of its own, and its logic stays equivalent to the frozen RTL. No RTL or bench change
is needed, so no patch is applied.

12.1 Pins and budgets
---------------------

Each result pin keeps its distance from the north-east corner of the die,
measured along the die edge, and moves from the east edge onto the north
edge on the nearest free met2 track, with the shape of the south edge
pins. The bus therefore turns the corner in its own order, and every pin
stays within 100 um of the corner. The budgets of the ECO are given in
the following table. Every other port, budget and mode is that of the
first revision, and scan shift keeps its constraints unchanged.

===========================================  ==========  =========  ==========
Ports                                        Edge        Clock      Budget
===========================================  ==========  =========  ==========
``smp_valid``, ``smp_i``, ``smp_q``          west        ``clk``    input 50%
``rep_valid``, ``rep_data``                  west        ``clk``    input 50%
``res_valid``, ``res_data``                  north       ``clk``    output 55%
``res_ready``                                north       ``clk``    input 55%
===========================================  ==========  =========  ==========

The locked port entries of the sign-off limits ask for 40% and 45% and
bind first in both configurations. The ECO's own constraints carry the
55% and 50% budgets, and a project check holds those constraints to them
and the result pins to the north edge within 100 um of the corner.

12.2 Changes to the layout
--------------------------

The ECO takes every port that matches ``res_*`` and its port buffer, both
found by query. Each buffer is moved to the top row beside its new pin
and legalized with every other cell locked. A moved buffer is sized up,
one step of the ``buf`` family at a time, while the path through it has
less than 0.2 ns of setup slack at the slow corner or its output breaks
the design transition limit. The nets of the moved pins and buffers lose
their routes and are routed again by incremental global routing and
detailed routing. The antenna check and repair of the detailed routing
stage, fill, supply connection, the final views and the GDS follow as in
the first revision.

12.3 Counted cells
------------------

At most 3% of the first revision's standard cells may be touched. The
base of that share is the number of standard cells in the synthesized
netlist, 52,497 from run r63 on (52,786 before and2_0 was kept out of
synthesis), so the limit is 1,574 cells. A cell is touched if the
ECO adds it, removes it, moves it, turns it or gives it another master,
and a cell that is both moved and resized counts once. Taps, fill and
decap cells are not counted. Antenna diodes, clock tree cells, port
buffers and repair buffers are counted. Every register keeps its name,
its clock net and its place in its scan chain, traced through buffers,
inverters and delay cells from ``scan_in``, and the chains keep the
lengths and end registers of the scan stitching.

13 RTL freeze
=============

The RTL is frozen at commit ``c0c471f`` (*Give each clock group its own
reset synchronizer, and keep the port buffers*). After freeze an RTL
change needs a reason from a report, a review or a failing test. The
register port change (section 17) and the change of release 1.4 (section
16) are made in metal, as patches that make applies to copies of the RTL,
so the RTL here stays that of release 1.3.

The standard-cell area at placement (cells and taps) was 619,843 um2 (run
r38), and the outline derived from it in section 8.2 is used from run r47
on.

The block is hardened flat, with no partition inside it, so flat timing
across a hierarchy does not apply: sign-off times the whole block as one
netlist.

The top level reads its lane count from the ``ACQ_LANES`` define from
commit ``46d80f5`` on (section 14.1), so that one RTL and one testbench
build both configurations. That change reads the define and nothing else,
and leaves the first revision's netlist unchanged. No
two-lane test has failed, so no other RTL change was made for the
derivative.

14 Two-lane derivative
======================

The derivative ``sorsogon_acq_dual`` is the same RTL built with
``LANES = 2``: two Doppler-rate lanes, two rate hypotheses per interval,
and the ten macros of the first plan (eight 512x32, two 256x32). Lane 1
adds its root clock gate (split into four taps by the layout, section
14.5), its two surfaces and its reports, which follow lane 0's with the
lane in the record (section 3.9). The lanes run side by side on the same
slow-time samples from the read hub, so the search of an interval takes
the same 5,208 cycles (the bench's workload run in the derivative's
function sign-off). The first revision (``LANES = 1``) is unchanged.

14.1 Build
----------

The lane count is the define ``ACQ_LANES`` of the design file, which the
RTL and the testbench read, and which is 1 where no design file sets it.
The derivative's design file (``designs/sorsogon_acq_dual.json``) sets it
to 2. Synthesis, the equivalence reference and every simulation of the
project take the defines of the design file. The layout is built by the
same flow scripts with ``DESIGN=sorsogon_acq_dual``, into a build folder of
its own, and the first revision's synthesized netlist and final DEF are
byte for byte those of release 1.1. The first synthesis of the derivative
gave 63,733 cells (63,723 standard cells and the ten macros), 10,880
registers and 0.632 mm2 of cell area.

14.2 Outline
------------

The outline follows the rule of section 8.2. The derivative's first
placement (run r74, on a provisional core of 1,698 um by 2,548 um) placed
753,867 um2 of cells and taps, and the ten macros cover 8 x 683.1 x 416.54
+ 2 x 479.78 x 397.5 = 2,657,733 um2. At 45% the cells need 1,675,260 um2
of free area, so the core may cover at most 4,332,993 um2, which is
1,699.6 um by 2,549.4 um at 3:2. The outline that results is given in the
following table.

====================  ===================================  ========================
Item                  Rule                                 Value
====================  ===================================  ========================
Core origin, x        next site at or above 10 um          10.12 um
Core origin, y        next met1 track at or above 10 um    10.20 um
Core width            whole sites within 1,699.6 um        3,694 sites, 1,699.24 um
Core height           whole rows within 2,549.4 um         937 rows, 2,548.64 um
Core area             at most 4,332,993 um2                4,330,751 um2
Height over width     1.5 within 0.2%                      1.4999
Die                   core and its origin on both sides    1,719.48 x 2,569.04 um
Die area              at most 4,419,000 um2                4,417,413 um2
====================  ===================================  ========================

The die area of at most 4,419,000 um2 is the derivative's goal from run
r75 on, and the outline does not move again. It joins the derivative's
locked limits at their next review, and until then the floorplan check
holds the layout to this figure, with the core area, the sides and the
aspect ratio above. As in section 8.2, cutting the sides down to whole
sites and rows puts the sizing area at 45.06% of the free core (753,867
of 1,673,018 um2). The 45% is the sizing target, and the floorplan check
holds the placed utilization to at most 50%.

14.3 Macro rows
---------------

The macros stand in five rows, with each lane in one column, as given in
the following table. Rows 1 to 3 are those of the first revision. Surface
a of each lane faces port 1 north and surface b is mirrored to face it
south, so each lane's 64 read data bits meet in the channel between rows
4 and 5, inside its own column. The east macros are mirrored about the
vertical axis, so every port 1 address pin faces the central channel.

=====  ==============================  ==============================  =============================
Row    West                            East                            Band or channel below
=====  ==============================  ==============================  =============================
1      transform logic, ``u_delay``    70 um, ``u_codespec``           165.8 um, transform
2      ``u_bank0`` (R0)                ``u_bank1`` (MY)                59.6 um, bank writes
3      ``u_bank2`` (MX)                ``u_bank3`` (R180)              87.2 um, read hub
4      lane 0 surface a (R0)           lane 1 surface a (MY)           59.6 um, bank and surface a writes
5      lane 0 surface b (MX)           lane 1 surface b (R180)         73.4 um, lane reads
=====  ==============================  ==============================  =============================

The rows take 397.5 + 4 x 416.54 = 2,063.7 um of the 2,548.6 um core, and
the north band above row 5 takes the last 39.4 um, where surface b's write
pins face north. Across, the two macro columns leave a central channel of
288.9 um and edge strips of 22.1 um. The transform band was 131 um on run
r74, and the transform's regions reached 66%, so it takes 166 um. The
channels between rows 1 and 2 and between rows 3 and 4 overflowed global
routing by one or two tracks at 52.7 um, so each is one macro grid step
(6.9 um) higher. Soft blockages keep cells out of the edge strips beside
rows 2 to 5 and out of the mouths of the channels between rows 2 and 3, 3
and 4, and 4 and 5, where the write and read buses turn out of the
central channel.

14.4 Regions and pins
---------------------

The transform takes the south band and the row 1 area west of the small
macros. The channel between rows 1 and 2 holds the transform's last
stage and the corner unit's write registers of banks 0 and 1. The
corner-turn unit and the keystone take the central channel beside row 2
and the read hub. Each lane takes its half of the channels between rows
3 and 4 and between rows 4 and 5 and of the north band, lane 0 the west
half and lane 1 the east half, and the lanes share the central channel
beside rows 3, 4 and 5. There the placer puts lane 1 beside rows 3 and 4,
nearer the read hub, and lane 0 beside row 5, so those regions are tabled
whole. The result path takes the east half of the channel between rows 4
and 5, reaching the north-east corner.

The registers of each unit by region of the legal placement of run r75
are given in the following table, for the regions that hold more than 20
of a unit's registers. Cells other than registers lose their unit's name
in synthesis and are not counted by unit.

=================  ==========================================================
Region             Registers by unit
=================  ==========================================================
channel0           transform 2,263, code 35, register port 40
row1_logic         transform 2,534
row1_gap           code 131, transform 49
channel1           transform 403, code 106, corner 93, sequencer 39
spine2             keystone 478, corner 287, code 170
channel2           keystone 271, register bank 204, corner 137, sequencer 93
spine3             lane 1 384, lane 0 222, corner 28
channel3_west      lane 0 128, corner 26
channel3_east      lane 1 70, register bank 45, corner 42, result 36
spine4             lane 1 810, lane 0 42
channel4_west      lane 0 316
channel4_east      result 167, lane 1 103
spine5             lane 0 656, lane 1 124
channel5_west      lane 0 160
channel5_east      lane 1 67, result 33
=================  ==========================================================

About a fifth of the lanes' registers stand beside row 3, between the
read hub and the surfaces. The half-cycle surface reads are met at
sign-off with the placement as it is (section 14.5).

Standard-cell area against placeable area for each region of the legal
placement of run r75 is given in the following table, counted as in
section 8.4. No region is above 60%.

===============  ==========================================  ==========  ===========  =======
Region           Area                                        Cells       Placeable    Density
===============  ==========================================  ==========  ===========  =======
channel0         transform band, south edge                  158,997     271,338      58.6%
row1_logic       row 1, west of ``u_delay``                  147,066     253,295      58.1%
row1_gap         row 1, between the two small macros         10,409      20,026       52.0%
row1_east        row 1, east of ``u_codespec``               863         4,802        18.0%
channel1         between rows 1 and 2                        38,208      76,349       50.0%
spine2           central channel beside row 2                62,182      111,999      55.5%
channel2         read hub, between rows 2 and 3              49,110      119,182      41.2%
spine3           central channel beside row 3                64,454      111,999      57.5%
channel3_west    between rows 3 and 4, lane 0 half           14,449      36,141       40.0%
channel3_east    between rows 3 and 4, lane 1 half           11,220      36,141       31.0%
spine4           central channel beside row 4                66,531      111,999      59.4%
channel4_west    between rows 4 and 5, lane 0 half           16,510      47,866       34.5%
channel4_east    between rows 4 and 5, lane 1 half           17,815      47,866       37.2%
spine5           central channel beside row 5                63,137      111,999      56.4%
channel5_west    north band, lane 0 half                     11,061      26,363       42.0%
channel5_east    north band, lane 1 half                     10,015      26,363       38.0%
===============  ==========================================  ==========  ===========  =======

Areas are in um2. The edge strips beside rows 2 to 5 hold 6.5% to 8.7%
each, their taps and a few cells. Global routing of run r75 takes every
track of a gcell edge as capacity, with no adjustment, and left no edge
with more wires than tracks. The router also estimates the share of each
gcell that detailed routing can fill, and 2.3% of the die lies above it
(the tightest at 123%, in the channel between rows 1 and 2). Detailed
routing ended with 0 violations, and the sign-off DRC found none.

The pins keep the edges of the first revision. ``clk`` stands on the west
edge level with the distribution point at the read hub, within 20 um of
the middle of the channel between rows 2 and 3, so that the trunk runs
straight east. Samples and replica enter the west edge beside the
transform, and the result bus leaves the east edge within 100 um of the
north-east corner. The register port, scan, reset and ``reg_clk`` ports
sit on the south edge between the inner edges of the two edge strips
(32.2 um from each corner of the die), since the pin placer packed the
scan inputs into the south-east corner and their wires ran up the east
strip.

14.5 Clock tree
---------------

The tree has the structure of section 9. The trunk runs from the ``clk``
pin straight east, about 850 um, to the distribution point in the central
channel at the read hub. There are four gated groups (transform, corner
turn and keystone, lane 0, lane 1), each split into four taps with root
gates of their own, and one ungated tap behind the gate copy, 17 taps in
all. The insertion delay is at most 3.5 ns at the slow corner, with 3.2
ns as the aim, and group means and port registers lie within 300 ps. Its
parts on the routed layout r75 are given in the following table as late
arrivals at ss_100C_1v60, from the insertion check of ``make signoff``
over every register and macro clock pin (10,900 pins).

=====================================  =================  =================
Part                                   Gated taps         Ungated tap
=====================================  =================  =================
Trunk, pin to distribution point       0.72 ns            0.72 ns
Root gate or its copy                  0.36 to 0.39 ns    0.40 ns
Delay cells                            up to 0.75 ns      none
Head                                   0.27 to 0.50 ns    0.33 ns
Tree below the head, mean              0.85 to 1.68 ns    1.62 ns
Latest register                        3.149 ns           3.177 ns
=====================================  =================  =================

The group means are given in the following table. Their spread is
0.123 ns, and the port registers lie within 0.121 ns of the mean at the
slow corner and 0.073 ns at the fast one.

===========  =========  ==============  ==============
Group        Pins       Mean            Latest
===========  =========  ==============  ==============
transform    5,679      2.837 ns        3.134 ns
corner       1,343      2.800 ns        3.017 ns
lane 0       1,565      2.849 ns        3.069 ns
lane 1       1,565      2.870 ns        3.149 ns
ungated      685        2.923 ns        3.177 ns
===========  =========  ==============  ==============

The ungated tap is the latest, because its 685 registers (register bank,
sequencer, sample counter and result path) lie from the transform band to
the north band, and its tree spans them. The aim of 3.2 ns is met by
23 ps. The sign-off run of r75 also passes its own clock checks, with a
clock skew of 0.474 ns and a port skew of 0.189 ns.

14.6 Idle power
---------------

Idle standard-cell power is at most 15% of full load. The second lane is
not counted as a gain: its clock runs only in the Doppler phase and the
report, under 13% of the workload's cycles, so it raises full load by
little, while the wider field lengthens the trunk (850 um against 820
um) and the taller one the ungated tree, both of which switch in idle.
The budget is set in lines from the derivative's own trunk and ungated
tap, as given in the following table. The expected column scales the
first revision's lines of run r71 by the lengths and loads of the
derivative and keeps r71's full load. The measured column is from the
bench's ``idle`` and ``workload`` runs on the sign-off netlist and
typical extraction of r75 (``make signoff``).

=====================================  ===============  ===============
Part                                   Expected         Measured (r75)
=====================================  ===============  ===============
Trunk                                  0.09 mW          0.087 mW
Ungated tap, gate and tree             2.10 mW          2.614 mW
Root gates and gated trees             0.05 mW          0.051 mW
Rest of the standard cells             3.10 mW          2.962 mW
Idle, total                            5.34 mW          5.714 mW
Full load                              39.879 mW        42.212 mW
Idle against full load                 13.4%            13.54%
=====================================  ===============  ===============

The ratio is within the 15% limit and misses the first revision's aim of
11%. The ungated tap draws 0.5 mW more than expected, because its tree
below the head is 1.62 ns deep against 1.27 ns on r71, with 126 cells,
to reach registers from the south band to the north band.

14.7 ECO revision
-----------------

The derivative has its own ECO revision, made by the stage of section 12
on the derivative's routed layout, with the same pins, budgets and rules.
Its base is the derivative's 63,723 synthesized standard cells, so at most
1,911 cells may be touched. On layout r76 (the ECO on r75) it moves 34 result pins and
their 34 port buffers, resizes none, and reroutes 68 nets.

15 Spare cells
==============

A change found after the base layers of a layout are committed is made in
the metal layers alone, with gates that the base layout already holds. From
release 1.3 on, every layout (both configurations and their ECO revisions)
carries spare clusters, inserted by the same flow and closed and signed off
again. The RTL does not change, and release 1.2 can still be rebuilt from
its own commit.

15.1 Cluster
------------

A cluster holds 15 cells of the design's own mix, so that a change can be
built from the functions that the netlist already uses. The gates are of
drive 2, because a spare usually drives a longer wire than the gate that it
stands in for. The registers are ``sdfrtp_1``, the scan twins of the
design's ``dfrtp_1`` registers with asynchronous reset. The cells of one
cluster and their areas from the slow Liberty (ss_100C_1v60) are given in
the following table, in which ``NN`` is the cluster's two-digit number.

.. include:: spare_cells.rst
   :start-after: .. table cluster
   :end-before: .. table load

The cluster covers 129 sites of 0.46 um by 2.72 um. The tie cell keeps the
site of room on each side that the flow gives every ``conb_1``. This table
and those of section 15.5 are made by ``make spare-delays`` from the slow
Liberty, the platform's wire values and the functional constraints.

15.2 Number of clusters
-----------------------

Clusters are placed in two passes. A grid pass first brings every free row
within 150 um (Manhattan) of a cluster, the edge strips and the central
channel included. The row area is sampled on tiles of 10 um, and a tile
counts as reached when its centre lies within 140 um of a cluster, so every
point of it lies within 150 um. The pass sweeps the die from west to east
and places each cluster where it reaches the westmost open tile and the
most other open tiles. The distance is measured to the cluster's bounding
box. The clusters left after the grid pass are then divided among the
regions. Each region's share is its part of all the clusters by
standard-cell area, less the grid clusters already in it, and a negative
share counts as zero. The whole parts are given first and the rest go by
largest remainder. Within a region each cluster goes to the cell farthest
from every cluster.

The grid pass alone takes 72 clusters on the one-lane layout (r80) and 89 on the
derivative, against the plan's estimate of about 60, because each macro row
leaves a band of free rows that needs its own line of clusters. The count
of each configuration is a setting of the flow, as given in the following
table.

=================================  =============  =============
Figure                             One lane       Two lanes
=================================  =============  =============
Clusters                           82             100
Spare cells, at most               1,230          1,500
Share of the synthesized cells     2.3%           2.4%
=================================  =============  =============

Spare cells are not in the synthesized netlist, so the ECO's limits of
1,574 and 1,911 touched cells (sections 12.3 and 14.7) do not change.

15.3 Placement
--------------

Clusters are inserted after global placement, before scan stitching and the
clock tree. Each is placed on free sites as three runs of about 20 um on
adjacent rows, fixed, and its gates and tie cell are ``dont_touch``. The tie
has a free site on each side and a spare gate beyond each, since the
legalizer pads no fixed cell and ``conb_1`` beside some masters breaks the
npc.2 rule. The spare registers are fixed but not ``dont_touch``, because
the tree builder does not connect a ``dont_touch`` register. Repair can
therefore resize a spare register, though it cannot move one.

The rows of an edge strip hold 12 and 13 free sites on either side of a tap,
less than the 25 of a scan register. A cluster in a strip therefore takes
its 12 gates and the tie alone (gates-only cluster), one or two cells to a
row. The following areas hold no cluster:

- the channel mouths under soft blockage, because global routing overflowed
  at the read hub with two clusters in its mouth (run r79);
- the gap between the row 1 macros and the column east of the code
  spectrum, with 60 um of channel in front of each end and 30 um to each
  side, because global routing overflowed beside the clusters there (run
  r79);
- on the derivative, lane 1's half of the central channel beside row 4,
  whose density is above the limit given below (run r79).

Their rows are left out of the 150 um rule. They lie up to 288 um from a
cluster on the one-lane layout (run r79) and up to 340 um on the
derivative's placement at the settings of this release. A change there is
charged the 350 um figures of section 15.5, and the distance of each
layout is given in sections 15.7 and 15.8.

A region whose density at global placement is 57.5% or more takes no
cluster of the area pass, and a grid cluster only where no other site
reaches its rows. At 58.5% or more it holds no cluster, and its rows are
left out of the 150 um rule. On the derivative the placement target is 59% instead of 60%, because the
spares and repair took the densest region (lane 1 beside row 4) to 60.03%
on the first placement with spares (run r79). The lower target let the
register port's read multiplexers into the column east of the code
spectrum, and global routing overflowed at its mouth, so on the derivative
that column is under soft blockage from global placement on, as the edge
strips are. The distance from every standard cell and from every free row to
its nearest cluster is measured on the legal placement
(``place/spare_reach.txt``).

15.4 Ties, clocks and chains
----------------------------

Every gate input is tied to the LO output of the cluster's tie cell, and
every gate output is left unloaded. Each spare register has ``RESET_B`` on
HI, ``D`` on LO and ``SCE`` on ``scan_en``. A spare register takes the clock
of the registers around it, so that a register taken by a change already
has a balanced clock leaf in the right domain. The clock is chosen per full
cluster by the following rule, and a gates-only cluster has no register.

1. The 16 scan registers nearest to the cluster's centre (Manhattan) are
   traced to their clock root: the ``clk`` port net, the ``reg_clk`` port
   net or the output of a root clock gate.
2. The cluster's registers take the root of the most of them. A tie goes
   to the root of the nearest register.
3. If no cluster takes ``reg_clk`` by this vote, the full cluster nearest
   to the centroid of the ``reg_clk`` registers takes it.

The clock and chain that result are given in the following table.

=======================================================  ================================  =================
Cluster beside                                           Clock                             Chain
=======================================================  ================================  =================
registers of the register port on ``reg_clk``            ``reg_clk``                       7
sequencer, register bank, sample counter, result path    ungated tap of ``clk``            0 to 6
any other region                                         root gate of the owning group     0 to 6
=======================================================  ================================  =================

Each layout at the settings of this release has exactly one ``reg_clk``
cluster, so two spare registers on ``reg_clk``, both in chain 7, as given
in the following table.

=============  ==========  ======================  ==========
Layout         Cluster     Centre                  Region
=============  ==========  ======================  ==========
One lane       spare_72    899.8 um, 134.0 um      channel0
Two lanes      spare_79    1625.0 um, 36.0 um      channel0
=============  ==========  ======================  ==========

A change that needs a register of a clock group is made only with a spare
register of that group. The layout tables of sections 15.7 and 15.8 give,
for every clock group, the distance from its registers to the nearest
spare register of the group. A change that needs more registers than a
group holds in reach is not fixable in metal. On the derivative, lane 1's
half of the central channel beside row 4 holds no cluster, its rows lie up
to 339.7 um from one, and no spare register lies within 150 um of them.

Spare registers are stitched by location into the chains of their own
clock, so a register taken by a change keeps its chain and needs no lockup
latch. Spare registers on gated trees draw no idle power. Those on the
ungated tap and on ``reg_clk`` add their clock pins to the idle power, and
the idle check counts them. The insertion delay and balance checks count
every spare clock pin. The equivalence checks take spare cells as logic
that no output observes.

15.5 Delay of a spare gate
--------------------------

A spare gate is farther from the gates that it connects than the gate that
it stands in for. Its delay at the slow corner is taken over 150 um of wire
to and from the cluster, under the conditions of the following table.

.. include:: spare_cells.rst
   :start-after: .. table load
   :end-before: .. table delays

The wire takes the layer that the flow uses for every signal net before
routing. A change routes on met1 to met4, whose values lie on either side
of met1's. A long wire of a change ends on a gate of the design, and most
of the design's gates are of drive 1, so the design pin is the largest
input of the drive-1 cells below. The spare pin is the largest input of
the spare gates. The 6 fF own load of a design gate is an assumed typical
value, not a figure of a layout.

The delay of each spare cell alone, the worst over its inputs (the clock
alone for a register), is given in the following table beside the drive-1
cell of the same function. It is taken at the input slew of the table
above, driving 150 um and the design pin. Rise and fall are the output
edges, and the output slew is the slowest of either edge.

.. include:: spare_cells.rst
   :start-after: .. table delays
   :end-before: .. table slack

A spare gate on a path costs more than its own delay. The design gate that
drives it takes on the long wire and the spare's input pin in place of its
own load, and its slower output slew slows the spare. The spare's output
slew in turn slows the next gate of the design. The figures that a path
pays for its spare gates are given in the following table. Driver and next
gate are the worst of the drive-1 cells ``inv_1``, ``nand2_1``,
``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``a22o_1``, ``xor2_1``, ``mux2_1``
and ``buf_1``. The driver increase, driver slew, spare delay and next-gate
increase are those of the worst driver at 150 um, without derate.

.. include:: spare_cells.rst
   :start-after: .. table slack

The first-spare figure is the sum of the driver increase, the spare delay
and the next-gate increase, with the late cell derate, and the Elmore delay
of both long wires with the late net derate, rounded up to the picosecond.
Each stage takes its own worst arc, so rising and falling edges are not
matched along the path, and the figure is an upper bound. The further-spare
figure is for each other gate of the same cluster that a change chains on
the path. That gate drives 20 um of the cluster's wire and the spare pin,
at the slower of the slews that the worst driver and the slowest spare
give it. It also carries the driver's extra delay for this gate's pin over
the smallest spare pin, since the first gate of a chain is driven by the
design gate.

A path that takes spare gates of one cluster needs the first-spare figure
of the gate that drives the design's gate, and the further-spare figure of
each other gate. Its setup slack on the signed-off layout must be at least
their sum. ``make spare-delays`` times every chain of two gates of a
cluster in full and fails if one exceeds its charged sum. Longer chains
are not timed, and their middle gates are charged at the same slews and
loads. A path whose
spares lie in an area without a cluster (section 15.3) takes the figures
at 350 um. A path with less slack than the smallest first-spare figure
cannot take a spare gate, so it is not fixable in metal and a change on it
needs a new base layout. The list of such paths of each layout is made
from the first-spare figures.

A spare register does not add a stage to a path. It starts and ends paths
as any register of the design, so it has no figure.

15.6 Metal-only changes
-----------------------

A metal-only change keeps every instance with its cell and its placement,
fill included, and every shape below ``mcon``. It may change ``mcon``,
``met1`` to ``met4`` and their vias. It adds, removes and resizes no cell.
The sign-off command's ``frozen`` check judges the change against the base
layout's database, with ``base_layers``, ``clock_tree``, ``pins`` and
``outline`` kept. The equivalence checks, routing, DRC and LVS follow as
for every layout.

A metal-only change cannot add an antenna diode, and the clusters hold
none in this release. The router's own layer changes are the only antenna
repair of the stage, so a change whose antenna violation needs a diode is
not fixable in metal. It cannot add a delay cell either. A path that fails
hold after a change can take spare buffers or pairs of spare inverters as
delay, which the sign-off of the change times at the fast corner.

15.7 One-lane layout
--------------------

The tables of this section are generated by ``make spare-tables`` from the
reports of layout r80 and its sign-off extraction. Its figures are given in
the following table.

.. include:: spares_sorsogon_acq.rst
   :start-after: .. table summary
   :end-before: .. table clusters

The clusters, their positions and regions, the clock of their registers
and the scan chain of each register are given in the following table.
Gates-only clusters stand in the edge strips and hold no register.

.. include:: spares_sorsogon_acq.rst
   :start-after: .. table clusters
   :end-before: .. table paths

The setup endpoints of the functional mode whose slack on the sign-off
extraction lies below each spare gate's first-spare figure of section 15.5
are counted in the following table. A change cannot put that gate on a
path to such an endpoint. The scan outputs are not counted, since they are
timed in shift mode.

.. include:: spares_sorsogon_acq.rst
   :start-after: .. table paths
   :end-before: .. table groups

For every clock group, the registers on its net at the legal placement
(before the clock tree), the spare registers that took that clock, the
largest Manhattan distance from a register of the group to the nearest
spare register of the same group (between placement origins), and the
number of the group's registers more than 150 um from one are given in
the following table.

.. include:: spares_sorsogon_acq.rst
   :start-after: .. table groups
   :end-before: .. table densities

The density of every region on the legal placement, with the spares
counted, is given in the following table.

.. include:: spares_sorsogon_acq.rst
   :start-after: .. table densities

The ECO revision (layout r81) keeps every cluster of r80 in place, since
the clusters are fixed and its frozen check holds the placement.

The spare registers follow the vote of section 15.4, so they gather where
a group's registers are dense. The ungated tap (``clk``), ``reg_clk`` and
the corner turn's group have registers far from any spare register of
their own clock: 261 of the 646 ungated registers, 42 of the 63
``reg_clk`` registers and 331 of the 1,335 corner turn registers lie more
than 150 um from one, up to 1,540.9 um. A change that needs a register of
those groups there is not fixable in metal on this base.

15.8 Two-lane derivative
------------------------

The tables of the derivative are generated in the same way from layout
r82. Its figures are given in the following table. The spine beside row 4
(lane 1) holds no cluster, so the nearest spare gate to its middle rows is
at the distance given.

.. include:: spares_sorsogon_acq_dual.rst
   :start-after: .. table summary
   :end-before: .. table clusters

Its clusters are given in the following table.

.. include:: spares_sorsogon_acq_dual.rst
   :start-after: .. table clusters
   :end-before: .. table paths

Its setup endpoints below each first-spare figure are counted in the
following table.

.. include:: spares_sorsogon_acq_dual.rst
   :start-after: .. table paths
   :end-before: .. table groups

For every clock group, the registers on its net at the legal placement
(before the clock tree), the spare registers that took that clock, the
largest Manhattan distance from a register of the group to the nearest
spare register of the same group (between placement origins), and the
number of the group's registers more than 150 um from one are given in
the following table.

.. include:: spares_sorsogon_acq_dual.rst
   :start-after: .. table groups
   :end-before: .. table densities

Lane 1's group has the fewest spare registers for its size, since its
spine beside row 4 holds no cluster: 839 of its 1,561 registers lie more
than 150 um from a spare register of lane 1, up to 418.0 um. The ungated
tap, ``reg_clk`` and the corner turn's group have registers up to
1,088.9 um, 652.2 um and 1,006.5 um from one of their own clock.

Its region densities with the spares counted are given in the following
table.

.. include:: spares_sorsogon_acq_dual.rst
   :start-after: .. table densities

16 Change in metal (release 1.4)
================================

Release 1.4 adds ``FLAGS[1]`` ``INTERVAL_LOST`` and ``ID[7:4]``
``REVISION`` (interface, section 5.1) to all four layouts of release 1.3 in
the metal layers alone, with the spare cells that those layouts hold. It
is made after the register port change of section 17, whose patches and
change list come first. The figures below were measured before that
change existed (run r86). The
RTL and the testbench of release 1.3 are kept as they are. The change is a
patch that make applies to copies of them, and the changed layouts are
proven against the patched copies.

16.1 Logic
----------

The flag is a spare scan register on the ungated tap of ``clk``. Its reset
pin moves from its cluster's tie cell to a net of the main reset, which the
main synchronizer drives through the scan-mode reset bypass, as for every
register of the register bank. It stays in its scan chain. Its next state
is the following.

.. code-block:: text

   keep = not (write and wdata_q[1] and flags_select)
   next = lost or (flag and keep)

``lost`` is the sequencer's interval-loss pulse, the event that ``LOST``
counts. ``CAPPED`` counts records over a cap from another event, so such a
record never sets the flag. ``write`` is the register bank's one-cycle
write pulse of an access, and ``flags_select`` its decode of address 0x02,
the nets with which the clear of ``REPLICA_REFUSED`` is built.
``wdata_q[1]`` is the register front end's held write data. The held data
and address change at any time against ``clk``, so each reaches ``keep``
only through a gate that the write pulse holds constant between accesses,
and neither drives the select of a multiplexer. The ``reg_wdata`` port is
never used. The read terms are ORed into bits 1 and 4 of the read data
ahead of the register that holds it for the register port, so the read
path keeps its qualified crossing.

.. code-block:: text

   read_data[1] = read_value[1] or (flags_select and flag)
   read_data[4] = read_value[4] or id_select

16.2 One-lane layout
--------------------

The change takes spare register a of cluster 51, on the ungated tap and in
chain 5, 8 um from a register on the reset net that it joins. Cluster 51
stands about 100 um east of the flag logic of the register bank, and
cluster 46 about 100 um west of it. The cells taken are given in the
following table.

=====================  ============  =================================================
Cell                   Type          Function
=====================  ============  =================================================
``spare_51_reg_a``     ``sdfrtp_1``  ``INTERVAL_LOST``, reset by ``net5345``
``spare_51_nand2_a``   ``nand2_2``   write pulse and held write data bit 1, inverted
``spare_51_inv_a``     ``inv_2``     write pulse and held write data bit 1
``spare_51_buf``       ``buf_4``     FLAGS select, repeated for both clusters
``spare_51_nand2_b``   ``nand2_2``   ``keep``, with the FLAGS select
``spare_51_a21oi``     ``a21oi_2``   inverted next state
``spare_51_inv_b``     ``inv_2``     next state
``spare_46_a22o``      ``a22o_2``    read data bit 1
``spare_51_a22o``      ``a22o_2``    read data bit 4
=====================  ============  =================================================

The design nets that the change joins, and their routed length on the base
and on the changed layout of run r86, are given in the following table.

=========================  ===================================  ==========  ==========
Net                        Role                                 Base (um)   Change (um)
=========================  ===================================  ==========  ==========
``net7206``                write pulse                          753.6       952.5
``net3054``                FLAGS select, ``buf_1`` copy         4.5         173.0
``flags_select``           FLAGS select, repeated               new         282.3
``net748``                 held write data bit 1                839.5       978.1
``u_ctrl.lost``            loss pulse                           31.2        101.3
``net5345``                main reset                           385.5       422.4
``scan_chain_5_247``       flag output and chain                14.6        271.8
``_012269_``               read value bit 1                     129.1       114.7
``_024003_``               read value bit 4                     40.1        114.0
``net7210``                ID select                            757.9       968.2
=========================  ===================================  ==========  ==========

Five connections add more than 150 um of wire: the flag output to cluster
46 (257 um), the FLAGS select's copy to the repeater (169 um) and on to
both clusters (282 um), the ID select (210 um) and the write pulse
(199 um). The held write data adds 139 um. They
are budgeted by the 350 um figures of section 15.5. The FLAGS select's own
driver is a ``nor3_1`` beside its one load. Taken from it directly over
282 um of new branches, it broke the slew and capacitance limits at the
sign-off of the first version of the change (3.483 ns against 1.473 ns,
74.11 fF against 29.31 fF). The change therefore takes the select from its
``buf_1`` copy (``net3054``) into the spare ``buf_4`` of cluster 51, which
carries it to both clusters. The lengths above are those of that version,
in run r86.

The worst setup slack at ss_100C_1v60 and hold slack at ff_n40C_1v95
through the driver of every design net that the change joins, on the base
and on the changed layout, and through every driver that the change adds,
are given in the following table (``make change-paths CHANGE=flag``, flow extraction of
run r86). A decode of held port data has no hold check, since only a
maximum delay times it.

===========================  =============================  ========  ========  ========  ========
Driver                       Net                            Setup     Setup     Hold      Hold
                                                            base      change    base      change
===========================  =============================  ========  ========  ========  ========
``rebuffer3054/X``           FLAGS select, copy             6.214     4.130     none      none
``_058476_/Y``               read value bit 1               3.056     2.706     0.884     0.972
``_069428_/Y``               read value bit 4               2.284     1.012     0.900     1.179
``rebuffer5345/X``           main reset                     7.067     7.084     1.323     1.318
``rebuffer7206/Y``           write pulse                    6.429     6.210     1.195     1.272
``rebuffer7210/X``           ID select                      5.642     4.158     none      none
``rebuffer748/Y``            held write data bit 1          8.901     8.232     none      none
``u_ctrl.lost``              loss pulse                     5.454     5.154     0.291     0.327
``spare_51_reg_a/Q``         flag                           new       7.786     new       0.571
``spare_51_buf/X``           FLAGS select, repeated         new       4.130     new       none
``spare_51_inv_a/Y``         write term                     new       7.425     new       1.305
``spare_51_nand2_b/Y``       ``keep``                       new       4.928     new       1.305
``spare_51_inv_b/Y``         next state                     new       4.928     new       0.327
``spare_46_a22o/X``          read data bit 1                new       2.706     new       0.972
``spare_51_a22o/X``          read data bit 4                new       1.012     new       1.179
===========================  =============================  ========  ========  ========  ========

The read data bit 4 path has the least slack. Its read value had 2.284 ns
on the base, more than the 1.650 ns first-spare figure of ``a22o``, and it
lost 1.272 ns. It takes the ID select over 210 um, whose 350 um
``a22o`` figure (3.152 ns) its base slack of 5.642 ns covers. The FLAGS
select's copy had 6.214 ns on the base, which covers the 350 um figure of
the ``buf_4`` (2.631 ns) and the further figures of the ``nand2``,
``a21oi`` and ``inv`` that follow it (0.581 + 0.796 + 0.483 ns), 4.491 ns
in all; it kept 4.130 ns.

16.3 Two-lane layout
--------------------

The derivative's register bank lies in the east of the central channel
beside row 3, where cluster 80 holds two spare registers of the ungated
tap. Its netlist has no single net for the FLAGS select, which synthesis
splits into the low address bits (``_001034_``) and the middle ones
(``_001036_``), so the change builds the select from both with a spare
``nand2``. The multiplexer that forms ``keep`` is selected by the write
term, and the select reaches only its data input. Read data bit 4 takes
the ID select of an access (``_001285_``, the AND of the ID decode and the
one-cycle access pulse), which the upper ID bits already take, ORed into
the next state of the read data register beside the register port. It is
high only in the cycle in which the register loads, so the register keeps
its qualified crossing. The cells taken are given in the following table.

=====================  ============  =================================================
Cell                   Type          Function
=====================  ============  =================================================
``spare_80_reg_a``     ``sdfrtp_1``  ``INTERVAL_LOST``, reset by ``net5973``
``spare_80_nand2_a``   ``nand2_2``   write pulse and held write data bit 1, inverted
``spare_80_inv_b``     ``inv_2``     write pulse and held write data bit 1
``spare_80_nand2_b``   ``nand2_2``   inverted FLAGS select
``spare_80_mux2``      ``mux2_2``    ``keep``, selected by the write term
``spare_80_a21oi``     ``a21oi_2``   inverted next state
``spare_80_inv_a``     ``inv_2``     next state
``spare_80_nor2_a``    ``nor2_2``    FLAGS select, both inputs on its inverse
``spare_80_a22o``      ``a22o_2``    read data bit 1
``spare_77_a22o``      ``a22o_2``    read data register bit 4, next state
=====================  ============  =================================================

Every connection adds less than 150 um of wire. The longest are the ID
select of an access (117 um), the middle address decode (88 um) and the
read data bit 1 net (46 um). The slacks, as for one lane, are given in the following table
(run r86).

===========================  =============================  ========  ========  ========  ========
Driver                       Net                            Setup     Setup     Hold      Hold
                                                            base      change    base      change
===========================  =============================  ========  ========  ========  ========
``_058338_/X``               FLAGS select, low bits         3.134     2.950     none      none
``_058340_/Y``               FLAGS select, middle bits      3.107     3.029     none      none
``_058589_/X``               ID select of an access         5.350     5.034     1.490     1.191
``_090010_/Y``               read value bit 1               4.766     3.737     0.718     0.894
``_090024_/X``               read data bit 4, next state    4.658     4.005     0.416     0.525
``rebuffer3535/X``           write pulse                    6.482     6.521     1.322     1.311
``rebuffer5973/X``           main reset                     8.223     8.182     0.947     0.958
``rebuffer10000/X``          held write data bit 1          9.721     8.386     0.439     0.438
``u_ctrl.lost``              loss pulse                     4.304     4.283     0.452     0.398
``spare_80_reg_a/Q``         flag                           new       8.628     new       0.291
``spare_80_inv_b/Y``         write term                     new       7.606     new       1.451
``spare_80_mux2/X``          ``keep``                       new       6.067     new       1.451
``spare_80_inv_a/Y``         next state                     new       6.067     new       0.304
``spare_80_nor2_a/Y``        FLAGS select                   new       5.688     new       none
``spare_80_a22o/X``          read data bit 1                new       3.737     new       0.680
``spare_77_a22o/X``          read data bit 4                new       4.005     new       0.525
===========================  =============================  ========  ========  ========  ========

16.4 ECO revisions
------------------

Each ECO revision is the release 1.3 pin-move ECO of its base, which moved
only the result bus and its port buffers in the north-east corner. The
change is applied to it after that ECO, which is not run again, and every
cell and net that its base's change list names is unchanged in it, so it
takes its base's list. The one-lane ECO revision's changed paths time as
on its base, to the picosecond, in the flow's extraction of the first
version of the change. The two-lane ECO revision was not timed apart from
its sign-off.

16.5 Bases
----------

A change in metal holds only on the base layers that it was made for.
``make signoff`` builds each base, compares the SHA-256 of its final DEF,
which holds every cell and its place, with that of release 1.3, and stops
on a difference before the change is applied. The digests are kept in
``eco/base_digests.txt``. The GDS is not compared, because its writer
stamps the time into it, and no layer-by-layer comparison of the GDS is
made.

17 Register port change in metal
================================

The register port change mends two faults of the register port across a
main reset on all four layouts of release 1.3, in the metal layers alone.
The front end's reset follows the main reset (sections 6.2 and 6.4), and
a request that the front end has taken stays raised to the main domain
until its acknowledge has come, and is answered only if ``reg_req`` has
held it since it was taken (section 6.4). The RTL and testbench of
release 1.3 are kept as they are. The change is a patch that make applies
to copies of them, and the changed layouts are proven against the patched
copies.

17.1 Logic
----------

The patch feeds the front end's reset synchronizer with the register-port
reset ANDed with the main synchronizer's output, and gives the front end
a register ``held_q`` beside its request ``req_q``. Their next states and
the answer are given below. The acceptance is unchanged.

.. code-block:: text

   reg_rst_in_n = reg_rst_n and rst_sync_n
   accept       = reg_req and not req_q and not ack_sync
   held_q'      = reg_req and (held_q or accept)
   req_q'       = reg_req and held_q     when ack_sync
                  req_q or reg_req       otherwise
   answer       = reg_req and held_q and ack_sync and not reg_ack

On each layout the change takes one spare ``a22o`` for the reset and five
cells of the cluster on ``reg_clk`` (section 15.4) for the request. The
reset AND is the ``a22o`` of a cluster beside the front end's reset
synchronizer (cluster 33 on one lane, 81 on two), whose B inputs stay on
its cluster's tie low. The port buffer of ``reg_rst_n`` drives a new net to its A1 input,
and A2 takes the net of the main synchronizer's buffer tree that resets
the register bank's handshake registers beside it. Its output drives the
net that the port buffer drove, which reaches both synchronizer stages
and the scan-mode bypass multiplexer.

``held_q`` is the cluster's register ``reg_a``, whose reset pin moves from
the tie to the front end's reset net. Its Q net keeps its name and its
scan chain load. A ``nor2`` gives not (``req_q`` or ``ack_sync``), and the
cluster's ``a22o``, with A1 and B1 on ``reg_req``, gives ``held_q``'s next
state. The answer gate and the acknowledge's ``o21ai`` take ``held_q`` in
place of ``req_q``. The ``o21a`` that gave ``req_q``'s next state also
takes ``held_q`` in place of ``req_q``, so it gives ``reg_req`` and
(``held_q`` or not ``ack_sync``), and an ``a21oi`` and an inverter add
``req_q`` and not ``ack_sync`` to it at ``req_q``'s D pin. No cell is
added, removed, resized or moved.

17.2 Layouts
------------

The spares taken and the nets joined on each base, with their routed
length on the base and on the changed layout of run r88, are given in the
following table. The ECO revisions hold the same cells and nets, with the
same lengths.

=========  ======================  =========================================  ===================================  =========  =========
Layout     Spare                   Net                                        Role                                 Base (um)  Change (um)
=========  ======================  =========================================  ===================================  =========  =========
One lane   ``spare_33_a22o``       ``port_reset_in``                          port buffer to A1                    new        106.0
                                   ``net5325``                                main reset, to A2                    371.9      432.3
                                   ``net7632``                                front end reset synchronizer         56.4       58.6
           ``spare_72_nor2_a``     ``port_free``                              not (req_q or ack_sync)              new        18.0
           ``spare_72_a22o``       ``port_held_next``                         ``held_q``'s next state              new        2.7
           ``spare_72_reg_a``      ``scan_chain_7_47``                        ``held_q``                           16.4       204.3
           ``spare_72_a21oi``      ``port_request_next_n``                    ``req_q``'s next state, inverted     new        16.6
           ``spare_72_inv_a``      ``port_request_next``                      ``req_q``'s next state               new        184.9
                                   ``u_reg_port.req_q``                       ``req_q``                            55.4       204.9
                                   ``u_reg_port.u_ack_sync.sync_stage2``      ``ack_sync``                         81.3       216.8
                                   ``net7631``                                ``reg_req`` from its port buffer     27.6       203.0
                                   ``_002702_``                               not ``ack_sync``                     4.3        175.6
                                   ``_003258_``                               ``o21a`` output                      6.6        178.6
                                   ``_012023_``                               front end reset                      269.1      355.4
Two lanes  ``spare_81_a22o``       ``port_reset_in``                          port buffer to A1                    new        194.6
                                   ``net9865``                                main reset, to A2                    276.3      339.4
                                   ``net11633``                               front end reset synchronizer         244.9      83.5
           ``spare_79_nor2_a``     ``port_free``                              not (req_q or ack_sync)              new        14.4
           ``spare_79_a22o``       ``port_held_next``                         ``held_q``'s next state              new        11.2
           ``spare_79_reg_a``      ``scan_chain_7_2``                         ``held_q``                           28.6       67.5
           ``spare_79_a21oi``      ``port_request_next_n``                    ``req_q``'s next state, inverted     new        14.4
           ``spare_79_inv_a``      ``port_request_next``                      ``req_q``'s next state               new        29.4
                                   ``u_reg_port.req_q``                       ``req_q``                            50.2       86.2
                                   ``u_reg_port.u_ack_sync.sync_stage2``      ``ack_sync``                         46.8       74.6
                                   ``net12920``                               ``reg_req`` from its buffer          15.7       46.0
                                   ``_000930_``                               not ``ack_sync``                     6.7        48.9
                                   ``_022975_``                               ``o21a`` output                      1.5        41.5
                                   ``net1230``                                front end reset                      196.2      216.6
=========  ======================  =========================================  ===================================  =========  =========

The worst setup and hold slack over both corners through the driver of
each joined net and through each spare, on the base and on the changed
layout, is given in nanoseconds in the following table (``make
change-paths``, flow extraction of run r88). The reset inputs are bounded
by one ``clk`` period, as every reset and crossing path is, and the front
end's paths by the ``reg_clk`` period. Removal from the ports is not
timed.

=========  =================================================  ===============  ===============  ===============  ===============
Layout     Driver                                             Setup, base      Setup, change    Hold, base       Hold, change
=========  =================================================  ===============  ===============  ===============  ===============
One lane   ``port_reg_rst_n/X``                               11.965           11.518           none             none
           ``rebuffer5325/X``                                 9.514            9.364            0.532            0.544
           ``port_reg_req/X``                                 7.394            6.879            0.199            0.333
           ``_049293_/Y``                                     17.489           15.795           0.385            0.620
           ``_049845_/X``                                     9.239            7.922            0.199            0.585
           ``_058251_/X``                                     16.834           16.773           0.166            0.180
           ``u_reg_port.req_q$_DFFE_PP0P_/Q``                 10.612           10.263           0.346            0.504
           ``u_reg_port.u_ack_sync.sync_stage2$_DFF_PP1_/Q``  15.973           15.658           0.356            0.443
           ``spare_33_a22o/X``                                new              9.364            new              none
           ``spare_72_nor2_a/Y``                              new              17.057           new              0.505
           ``spare_72_a22o/X``                                new              8.543            new              0.333
           ``spare_72_reg_a/Q``                               new              15.576           new              0.472
           ``spare_72_a21oi/Y``                               new              7.922            new              0.558
           ``spare_72_inv_a/Y``                               new              7.922            new              0.558
Two lanes  ``load_slew12070/X``                               12.109           11.635           none             none
           ``load_slew9873/X``                                7.699            7.551            1.045            1.063
           ``rebuffer14242/X``                                8.775            8.308            0.303            0.360
           ``_058234_/Y``                                     17.596           16.781           0.365            0.476
           ``_079768_/X``                                     8.951            8.308            0.303            0.461
           ``rebuffer1230/X``                                 17.191           17.156           0.593            0.598
           ``u_reg_port.req_q$_DFFE_PP0P_/Q``                 10.614           10.511           0.343            0.383
           ``u_reg_port.u_ack_sync.sync_stage2$_DFF_PP1_/Q``  15.605           15.505           0.331            0.368
           ``spare_81_a22o/X``                                new              7.551            new              none
           ``spare_79_nor2_a/Y``                              new              17.364           new              0.428
           ``spare_79_a22o/X``                                new              8.503            new              0.360
           ``spare_79_reg_a/Q``                               new              15.777           new              0.352
           ``spare_79_a21oi/Y``                               new              8.308            new              0.383
           ``spare_79_inv_a/Y``                               new              8.308            new              0.383
=========  =================================================  ===============  ===============  ===============  ===============
