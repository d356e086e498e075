========================
Jizera-IRC specification
========================

Jizera-IRC removes GSM interference from the frequency-domain bins of an LTE
uplink receiver. It takes one bin of four receive antennas every four core
cycles and passes most bins on unchanged. A bin that falls in a candidate
window of the GSM frequency plan, and whose power stands above the floor that
the block tracks for that place in the spectrum, is replaced by the filtered
value y' = σ²(R + σ²I)⁻¹y or erased. Each bin leaves exactly 128 core cycles
after the input register captures it, whatever happens to it.

The block serves 12 cell-carriers (three sectors of four 20 MHz carriers) of
1,200 bins and 14 symbols a millisecond, which is 201.6 Mbin/s. At the core
clock's 875 MHz one bin every four cycles carries 218.75 Mbin/s. The block has
two levels, eight copies of the hardened slice ``irc_slice`` (instances
``u_slice_0`` to ``u_slice_7``) and the top ``irc_top`` that holds them. It is
built on ASAP7 with RVT and LVT cells only, because the product has dropped the
SLVT implant mask to save mask cost (Design Considerations for Regular Fabrics,
section 1 Introduction).

The ports, the registers and the outcome of requests that meet are given in the
Jizera-IRC interface. Sizes, clocks and budgets are derived in the Jizera-IRC
floorplan and clocking.

This specification gives releases 1.5 and 1.6, which have one RTL. Release
1.5, a full new mask set (revision C), was laid out from RTL that holds
release 1.4's erase alarm (section Erase alarm). It rounds a rise of the
floor up (section Power tracker and floor rule) and makes the AHB slave
follow the synchronized fabric reset (section Fabric reset alone). Its pins,
clocks, budgets and registers, but for the ID, are release 1.4's. Release
1.6 (revision D) lays the same RTL out again with a new clock tree at the
top.


Data flow
=========

The input register (T0) on the west edge captures the bin. The next register
(T1) compares it with the 64 candidate windows and marks it as a candidate with
a slot, or not. The dealing register (T2) chooses the slice. The bin then runs
east along the spine between the two rows of slices and is taken into its
slice at tap A (slices 0, 1, 4 and 5) or tap B (slices 2, 3, 6 and 7).

Inside the slice the power tracker and the covariance updater read the slot's
floor word and covariance, update them and write them back. For a candidate
whose slot holds state, the factor-and-solve engine computes y' from the
updated covariance. The selector then chooses the output, and a fixed-delay
queue carries the data and tag of each bin so that the bin leaves the slice
121 cycles after it entered. Output bins run east on a second spine, are merged
at A-out and B-out, and leave through the output register (E3) on the east
edge.

Cycle numbers count from the T0 capture of the bin (cycle 0). Each bin passes
seven top registers and the slice, and the total is the same for all bins.

.. list-table:: Register stages of one bin
   :header-rows: 1
   :widths: 34 22 22 22

   * - register
     - slices 0, 1, 4, 5
     - slices 2, 3, 6, 7
     - location
   * - T0 input
     - 0
     - 0
     - west strip
   * - T1 window compare
     - 1
     - 1
     - west strip
   * - T2 deal
     - 2
     - 2
     - west strip
   * - tap A
     - 3
     - 3
     - spine
   * - tap B
     -
     - 4
     - spine
   * - slice input register
     - 4
     - 5
     - slice
   * - slice output register
     - 125
     - 126
     - slice
   * - A-out
     - 126
     -
     - spine
   * - B-out
     - 127
     - 127
     - spine
   * - E3 output
     - 128
     - 128
     - east strip

The slice's 121 cycles are planned as about 16 before the engine, 70 in it and
5 after it. At least 8 of the remaining cycles stay unused at the first
placement, so the top can add a spine stage without changing the engine. Each
register added to the top is taken out of the slice's 121 cycles.

Inside the slice, cycle N is the register contents after edge N, and cycle 0
is the slice input register.

.. list-table:: Slice cycle plan
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - action
   * - 0
     - bin, tag, candidate flag, slot and clear registered, configuration captured with a candidate, the clear of this cycle applied to the valid bits before the candidate's bit is read
   * - 1 to 3
     - memory address and enable flops loaded (1), macros read (2), read data registered, zero for a slot that is not valid (3)
   * - 2 to 15
     - covariance products on the updater's four multipliers, power, floor compare products, S, R' and the floor word
   * - 15, 16
     - write flops of the floor memory (15) and of the covariance memories (16) loaded, valid bit set unless a clear of the slot arrived since the read
   * - 22
     - engine start on R'
   * - 95, 96
     - engine result, then the result register
   * - 120, 121
     - selector on the head of the queue, then the output register

The slice uses 90 of its 121 cycles and leaves 31 spare, 7 before the engine
starts and 24 after its result. Each slice registers the top's synchronized
core reset once more, so a slice enters and leaves reset one core_clk edge
after the top's own registers.


Number formats and rounding
===========================

The reference model and the RTL implement the arithmetic below bit for bit.
You can check either one against these formulas alone.

Notation
--------

The following operators are used throughout. All shifts are arithmetic.

::

    rsh(x, s) = (x + 2^(s-1)) >> s     for s >= 1 (rounds half up)
    rsh(x, 0) = x
    ash(x, s) = x >> s                 (rounds down)
    ash_up(x, s) = -ash(-x, s)         (rounds up)
    sat(x, n) = x clamped to [-2^(n-1), 2^(n-1) - 1]

Products are exact integers. Each real multiply in the covariance updater
and the engine is an 18 by 18 bit signed multiply giving 36 bits, with signed
operands sign-extended to 18 bits and σ² zero-extended. Where ``rsh`` is
applied to a sum of products, the exact sum is rounded once. The RTL holds partial sums at full
width for that reason. ``rsh`` and ``sat`` of a complex value act on the real and the imaginary
part separately.

Complex values are written ``a = a_re + j a_im``. Three products appear, each
written out as four real products::

    a b       = (a_re b_re - a_im b_im) + j (a_re b_im + a_im b_re)
    a conj(b) = (a_re b_re + a_im b_im) + j (a_im b_re - a_re b_im)
    conj(a) b = (a_re b_re + a_im b_im) + j (a_re b_im - a_im b_re)

    Re(conj(a) b) = a_re b_re + a_im b_im

.. list-table:: Number formats
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - format
     - bits
   * - I and Q of each antenna, y' out
     - signed integer
     - 16
   * - covariance values v0 to v15
     - signed integer
     - 16
   * - power p
     - unsigned integer
     - 34
   * - power p_f, floor F
     - unsigned integer
     - 24
   * - update count C, flag history H
     - unsigned
     - 4 each
   * - flag ratio, erase ratio
     - unsigned U8.4
     - 12
   * - σ² (sigma2), pivot_min
     - unsigned integer
     - 16
   * - A, D, W, z, w, v
     - signed integer
     - 18
   * - L
     - signed Q2.15
     - 18
   * - s
     - signed Q1.16
     - 18
   * - reciprocal x1
     - signed, scaled by 2^(16+e)
     - 18

Covariance update
-----------------

The candidate's antenna a carries ``y_a = I_a + j Q_a``. The updater forms the
products of the bin with itself::

    P_aa = I_a^2 + Q_a^2
    P_ab = y_a conj(y_b)        for a > b
         = (I_a I_b + Q_a Q_b) + j (Q_a I_b - I_a Q_b)

That is 32 real multiplies, which the updater runs on four multipliers of its
own. The 16 values of a slot are kept in the order below. Value v sits in bits
[16v+15:16v] of the 256-bit slot word. The low covariance memory holds bits
127:0 (v0 to v7) and the high memory holds bits 255:128 (v8 to v15).

.. list-table:: Value order in a slot
   :header-rows: 1
   :widths: 30 70

   * - values
     - contents
   * - v0, v1, v2, v3
     - R00, R11, R22, R33
   * - v4, v5
     - R10 real, imaginary
   * - v6, v7
     - R20 real, imaginary
   * - v8, v9
     - R21 real, imaginary
   * - v10, v11
     - R30 real, imaginary
   * - v12, v13
     - R31 real, imaginary
   * - v14, v15
     - R32 real, imaginary

Each value is updated with the forgetting shift k, where P_v is the product
part that belongs to value v (P_00 for v0, the real part of P_10 for v4, its
imaginary part for v5)::

    S_v  = sat(rsh(P_v, 14), 16)
    R'_v = sat(R_v + rsh(S_v - R_v, k), 16)

The shift k is the SHIFTS register's forgetting shift (1 to 15). A written 0
reads back as 0 and acts as 1. R is read as 0 for a slot whose valid bit is
clear. The power of the bin is formed from the diagonal products::

    p   = P_00 + P_11 + P_22 + P_33       (unsigned, at most 2^33)
    p_f = p >> 10                          (24 bits, unsigned)

Power tracker and floor rule
----------------------------

Each slot has one 32-bit floor word in the floor memory.

.. list-table:: Floor word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 23:0
     - floor F, unsigned
   * - 27:24
     - update count C, saturating at 15
   * - 31:28
     - flag history H, with H[0] the newest flag

The word reads as 0 when the slot's valid bit is clear. A candidate of such a
slot seeds the slot and is never flagged::

    F' = p_f
    C' = 1
    H' = 0
    flagged = 0

For a candidate of a valid slot the tracker compares the power with the floor
scaled by the two ratios (U8.4, which is why the power is scaled by 16)::

    flagged     = (16 * p_f > F * flag_ratio)
    erase_power = (16 * p_f > F * erase_ratio)

    if (flagged && H != 4'b1111)   F' = F
    else if (p_f > F)              F' = F + ash_up(p_f - F, floor_shift)
    else                           F' = F + ash(p_f - F, floor_shift)

    H' = {H[2:0], flagged}
    C' = min(C + 1, 15)

The floor follows the power of bins that are not flagged, and a flagged bin does
not raise its own threshold. A rise is rounded up, so the floor moves at least
one toward any higher power. Once the four previous candidates of a slot were
all flagged (the old H is 4'b1111), the floor follows the power again. A
lasting rise of the background is therefore taken into the floor instead of
holding the slot flagged for ever, even when a quiet bin seeded the slot with
a floor of 0, which flags and erases every candidate of nonzero power.

The covariance and the floor word are written back for every candidate, the
seed included.

Factor-and-solve engine
-----------------------

The engine works on the updated covariance R' and the bin's y, with both
inputs at 18 bits::

    A_ii = R'_ii + sigma2       (up to 98,302, 18-bit signed)
    A_ij = R'_ij                for i > j
    y_i  = I_i + j Q_i          (antenna i of the input bin)

The reciprocal of a pivot D comes from a 64-entry table and one Newton step::

    recip(D) -> (x1, e)
      Dc  = min(max(D, 1), 2^17 - 1)
      e   = index of the leading one of Dc            (0 to 16)
      m   = Dc << (16 - e)                            (2^16 <= m < 2^17)
      idx = m[15:10]
      x0  = (2^24 + (129 + 2*idx)) div (2*(129 + 2*idx))
                                   (equals floor(2^23 / (129 + 2*idx) + 1/2))
      t   = m * x0
      u   = sat(rsh(2^33 - t, 16), 18)
      x1  = sat(rsh(x0 * u, 16), 18)                  (close to 2^(16+e) / Dc)

Division of W by the pivot D_i uses that pivot's reciprocal and gives W / D_i
in Q2.15::

    q_i(W) = sat(rsh(W * x1_i, 1 + e_i), 18)

For a complex W, q_i acts on each part.

The LDLᴴ factorization, with the complex products written out as above::

    D0 = A00
    (x1_0, e0) = recip(D0)
    L_i0 = q_0(A_i0)                                          for i = 1, 2, 3

    D1  = sat(A11 - rsh(Re(conj(L10) A10), 15), 18)
    (x1_1, e1) = recip(D1)
    W21 = sat(A21 - rsh(L20 conj(A10), 15), 18)
    W31 = sat(A31 - rsh(L30 conj(A10), 15), 18)
    L21 = q_1(W21)
    L31 = q_1(W31)

    D2  = sat(A22 - rsh(Re(conj(L20) A20) + Re(conj(L21) W21), 15), 18)
    (x1_2, e2) = recip(D2)
    W32 = sat(A32 - rsh(L30 conj(A20) + L31 conj(W21), 15), 18)
    L32 = q_2(W32)

    D3  = sat(A33 - rsh(Re(conj(L30) A30) + Re(conj(L31) W31)
                        + Re(conj(L32) W32), 15), 18)
    (x1_3, e3) = recip(D3)

Forward substitution::

    z0 = y0
    z1 = sat(y1 - rsh(L10 z0, 15), 18)
    z2 = sat(y2 - rsh(L20 z0 + L21 z1, 15), 18)
    z3 = sat(y3 - rsh(L30 z0 + L31 z1 + L32 z2, 15), 18)

Scaling by σ²D⁻¹, where s_i is real and multiplies both parts of z_i::

    s_i = sat(rsh(sigma2 * x1_i, e_i), 18)
    w_i = sat(rsh(z_i * s_i, 16), 18)

Back substitution and the result::

    v3 = w3
    v2 = sat(w2 - rsh(conj(L32) v3, 15), 18)
    v1 = sat(w1 - rsh(conj(L21) v2 + conj(L31) v3, 15), 18)
    v0 = sat(w0 - rsh(conj(L10) v1 + conj(L20) v2 + conj(L30) v3, 15), 18)

    y'_i = sat(v_i, 16)

    pivot_fail = (D0 <= pivot_min) || (D1 <= pivot_min)
              || (D2 <= pivot_min) || (D3 <= pivot_min)

D0 to D3 are the saturated 18-bit signed values, and pivot_min is the 16-bit
unsigned PIVOT_MIN field. y'_i goes out in the bit positions of antenna i.

The engine runs for every candidate whose slot was valid. Its result is used
only when the candidate is flagged, and its stage clocks may be gated off when
no candidate is in a stage.

Reachable range of the reciprocal
---------------------------------

Neither clamp of recip(D) ever acts. Every pivot, clamped or not, gives a
mantissa m from 2^16 to 2^17 - 1, and m alone sets x0, t, u and x1. Taken
over all 65,536 values of m::

    x0                 32,897 (idx 63) to 65,028 (idx 0)
    t  = m * x0        4,261,675,008 to 4,328,198,652
    u                  65,029 to 66,044
    rsh(x0 * u, 16)    32,768 to 65,532

So u stays far inside 18 bits, and x1 = rsh(x0 * u, 16) at most reaches
65,532, half of the upper bound 131,071 of sat(x, 18). The widths alone
give the same for the clamp of x1: x0 is below 2^16 and u lies in
[-2^17, 2^17 - 1], so rsh(x0 * u, 16) lies in [-2^17, 2^17 - 2] whatever
u holds. No input reaches either bound of that clamp, and no test can
tell the clamped x1 from the unclamped one. The RTL checks every x1 of
the four pivots against the range 32,768 to 65,532 before its clamp.

Selector, warm-up and erase conditions
--------------------------------------

The selector sets the status and the data of each bin.

.. list-table:: Selector
   :header-rows: 1
   :widths: 55 15 30

   * - bin
     - status
     - data out
   * - not a candidate, a seed, or a candidate that is not flagged
     - 0 (passed)
     - input y
   * - flagged, and erase_power, pivot_fail or C' < warmup
     - 2 (erased)
     - 0
   * - flagged otherwise
     - 1 (nulled)
     - y'

The warm-up count is the SHIFTS register's field (reset value 4). It counts the
candidates since the slot was seeded, the seed included. With the reset
value the second and third candidates after a clear are erased if they are
flagged, and from the fourth on a flagged candidate is nulled. A seed is never
flagged, so a clear never erases a quiet band.


Windows and dealing
===================

Candidates
----------

T1 compares each bin with the 64 window entries of the WINDOW table. A bin is
a candidate of window i when the entry is enabled, its carrier equals the tag's
carrier, and 0 <= bin - first < length. Where several windows match, the lowest
index wins. The offset is bin - first, and the candidate's slot is
``{window[5:0], offset[4:3]}``. A window of 32 bins therefore puts four bins in
each slice, one in each of its four slots, and 64 windows fill the 256 slots of
every slice.

Overrun
-------

A valid bin that arrives fewer than 4 cycles after the last accepted bin is
dropped at T0 and never leaves the block. It increments OVERRUN_COUNT and sets
STATUS bit 0. A dropped bin does not restart the spacing, which is always
measured from the last accepted bin (bins at cycles 0, 2 and 4 keep 0 and 4).

Dealing rules
-------------

T2 deals each bin to the slice ``bin[2:0]`` unless one of two rules applies.
It keeps two counts for each slice:

* the cycles since T2 last dealt a candidate to that slice,
* the bins in flight in that slice's fixed-delay queue.

A bin occupies its slice's queue from the cycle in which the slice input
register captures it until the output register captures it 121 cycles later,
and its entry takes a new bin one edge after that. So that T2 can tell from
its history, the queue count of a slice at T2 in cycle t is the number of bins
dealt to that slice at T2 in cycles t - 121 to t - 1. The queue holds six
bins.

The rules are applied in this order:

#. If the target slice's queue count is 6, the bin goes to the lowest-numbered
   slice whose count is below 6, as a non-candidate. It increments
   REDIRECT_COUNT and sets STATUS bit 2.
#. Otherwise, if the bin is a candidate and T2 dealt a candidate to the target
   slice fewer than 32 cycles before, the bin is dealt to the target as a
   non-candidate. It increments ORDER_COUNT and sets STATUS bit 1.
#. Otherwise the bin is dealt to the target as it is, and a candidate
   increments CANDIDATE_COUNT.

Only bins dealt as candidates restart the first count. After a core reset each
slice counts as having had no candidate and an empty queue. A bin dealt as a
non-candidate is passed with status 0 and leaves 128 cycles after T0 like
any other bin. Eight queues of six hold more than the 31 bins that can be in flight
at once, and no accepted bin is ever lost.

In an ordered stream each slice receives one bin in 32 cycles and needs
four queue entries. A single carrier-symbol of fewer than 1,200 bins between
1,200-bin ones needs at most five, and four if its length is a multiple of
eight. Two such carrier-symbols in a row can need six, and three or more
can fill a queue, so that a bin is redirected.

A repeated bin costs only the candidates inside the disturbed stretch. A bin
that arrives late, or an early bin that delays the bins it passes, can also
cost the next in-order candidate of each slice whose spacing it shortened.


Clears and slot valid bits
==========================

Each slice keeps one valid bit for each of its 256 slots, in flops. A core
reset clears all of them. A candidate whose slot is not valid reads zeros in
place of its covariance and floor word, seeds the slot, and sets the bit when
it writes back. The random contents of the memories after power-up are
therefore never used, and no sweep of the memories is needed.

A clear command clears all valid bits (clear all) or the four bits
``{window, 2'bxx}`` of one window, in all slices. It is made by a CLEAR write,
or by any write to a WINDOW entry, which clears that window. The command travels
as a sideband ``{clear_valid, clear_all, clear_window[5:0]}`` beside the bins
from T1 on, through the taps, to all slices, and needs no bin to carry it.
Inside a slice a clear takes effect before a bin in the same pipeline cycle.
Bins that reach T1 before the clear therefore see the old slots, and bins
that reach T1 with it or after it see cleared ones. A CLEAR or WINDOW write
performed at core edge W reaches every bin that T0 captures at edge W or
later.

A candidate that read its slot before a clear of that slot took effect, and
writes back after it (or in the same cycle), does not set the valid bit. Its
output is computed from the state it read, and the next candidate of the
slot seeds. No candidate is refused because of a clear.

When a WINDOW entry is written, the new entry and the window's clear take
effect together, so the first bin compared with the new entry is ordered after
the clear and never sees state left by the old window.

A candidate reads each memory once and writes it once, fewer than 32 cycles
after its read. Because candidates of one slice are at least 32 cycles apart,
the next candidate of a slot always reads the word that the previous one wrote.


Configuration capture
=====================

The slice captures the configuration fields (flag ratio, erase ratio, σ²,
pivot minimum, forgetting shift, floor shift and warm-up count) at its input
register together with each candidate, and carries them with the candidate.
A bin is computed with one value of each field, even while the register is
being written. A configuration write reaches all bins that enter a slice
after the core side performs the write. A bin already inside a slice keeps the
values it captured. The window table is used at T1 only.

The configuration fields reach the slices through registers in taps A and B,
one stage per tap, because they cross the whole die. A write performed by the
core side at core edge W therefore reaches every bin that T0 captured at edge
W - 2 or later, in every slice alike.

The exact bin at which a new value starts depends on when the write crosses
into the core domain, which the synchronizers leave uncertain by a few cycles.
Tests keep bins whose result depends on a write out of that window, as the
Jizera-IRC interface, section Requests that meet, describes.


Activity counters
=================

Release 1.2 adds two counters, NULLED_COUNT and ERASED_COUNT, of the bins that
leave the block nulled and erased. You can read them to see how much of the
stream the block changes while you tune the flag and erase ratios for a
deployment.

A bin's status is final only in the output register (E3) on the east edge,
while the counters stand with the other registers in the west strip, about
580 um away. Two event bits, one for a nulled and one for an erased bin, are
formed from the output register and carried west along the spine. They are
registered once at tap B and once at tap A, so each of the three segments of
the path is a plain buffered wire well within a core cycle, and the counter
counts at the edge after tap A. The count delay is given in the Jizera-IRC
interface, section Registers. The event registers are reset by the top's
synchronized core reset, like the counters themselves. Counting at the east
strip and carrying 64 bits of count west would have cost far more wire.

The slices are not changed. Only the top gains the decode of the two
addresses, the two 32-bit counters, the four event flops and the read
multiplexer inputs. Since release 1.3 the counters stand in the main sources, the
event registers in the regions of their taps, and the event decode, a module
of its own (``irc_event_decode``), in the output region beside the output
register.

Erase alarm
-----------

Release 1.4 adds the erase alarm, STATUS bit 3, and its interrupt enable,
IRQ_ENABLE bit 3. Release 1.3 and earlier have bits 2 to 0 of both registers
only. The ID of each release is given in the Jizera-IRC interface, section
Registers.

The alarm tells software that the block has erased a bin since it last cleared
the bit, without reading ERASED_COUNT. It is set by the erased event that
leaves tap A, the step of the erased counter, so it is set in the same core
cycle in which ERASED_COUNT counts the bin, and is cleared by writing 1 to it.
An event wins over a clearing write in the same cycle, as for bits 2 to 0. The
core interrupt becomes the OR of ``STATUS[3:0] & IRQ_ENABLE[3:0]``, registered
as before, and a core reset clears both bits.

Release 1.4 made the alarm in metal on spare cells of the routed release 1.3
top. Releases 1.5 and 1.6 lay it out from the RTL with the rest of the top.


Engine schedule
===============

Each shared resource of a slice (each multiplier, memory port, reciprocal
table and working register) is used by one candidate within a window of at most
32 consecutive cycles. Since a slice starts candidates at least 32 cycles
apart, any arrival pattern that keeps that spacing is free of conflicts, and
candidates overlap in the engine with no arbitration. The engine is a chain of
three stages, each with its own multipliers, and each multiplier has 32 issue
slots in its stage's window. The multipliers are 18 by 18 bits with two
pipeline stages and a result register.

.. list-table:: Stage loads
   :header-rows: 1
   :widths: 10 50 12 28

   * - stage
     - work (real multiplies)
     - multiplies
     - multipliers at 5 / 6 / 7
   * - F1
     - recip0 2, L_i0 6, D1 2, recip1 2, W21 4, W31 4, L21 2, L31 2, z1 4,
       z2 8, the first two terms of z3 (L30 z0 + L31 z1) 8
     - 44
     - 2 / 2 / 3
   * - F2
     - D2 4, recip2 2, W32 8, L32 2, D3 6, recip3 2, the last term of z3
       (L32 z2) 4
     - 28
     - 1 / 2 / 2
   * - S
     - s_i 4, w_i 8, v2 4, v1 8, v0 12
     - 36
     - 2 / 2 / 2

The package parameter ``ENGINE_MULTIPLIERS`` (5 to 7, planned 6) selects the
split. At 5, F2 runs on one multiplier, and its chain of two reciprocals in
series uses about 29 of its 32 cycles. The partial sum of z3 is carried from F1
to F2 at full width and rounded once.

The engine's latency is 73 cycles at every size, from its start pulse to its
result, so changing ``ENGINE_MULTIPLIERS`` never moves the slice's timing.
Cycle c of F1 is engine cycle c + 1, cycle c of F2 is engine cycle c + 19 and
cycle c of S is engine cycle c + 39. F2 copies y0, σ² and pivot_min at engine
cycle 18 and takes F1's wide partial sum of z3 at engine cycle 32. S copies
L10, L20, L30, L21, L31, x1_0, e0, y0 and σ² at engine cycle 38. Every other
value is read in place while its register still holds it, which is never more
than 32 cycles.

The issue schedule below lists all real multiplies of one candidate for each
of the three sizes, one multiply a row. The columns are:

* ``multipliers``, the size of the engine (5, 6 or 7),
* ``stage``, F1, F2 or S,
* ``operation``, the value that the product adds to, then its two operands
  (``L10.A10re*x1_0`` is the product of A10 real and x1_0 that forms L10,
  and ``recip0.m*x0`` and ``recip0.x0*u`` are the two multiplies of D0's
  reciprocal),
* ``multiplier``, the multiplier of that stage that runs it, from 0,
* ``issue_cycle``, the cycle of the stage's 32-cycle window in which the
  operands enter the multiplier,
* ``depends_on``, the products whose results it needs.

A result can be used three cycles after its issue, because the multiplier has
two pipeline stages and a result register. To read one size, take its rows. In
each stage no two rows share a multiplier and a cycle, all cycles lie between
0 and 31, and each row is issued at least three cycles after each product it
needs. The rows of one stage add up to the stage's multiplies above.

.. csv-table:: Engine issue schedule
   :file: engine_schedule.csv
   :header-rows: 1

The model's schedule check reads this table for 5, 6 and 7 multipliers and
fails on a conflict. The RTL asserts in each simulation that no multiplier is
issued twice in one cycle.


Size
====

The size of a level is counted in placed cells. A placed cell is a
standard-cell instance of the layout other than a fill, decap or tap cell.
Scan flops, tie cells and the buffers and delay cells that the layout adds are
placed cells, while the memories and the slices inside the top are not. A
count is taken at the end of the placement stage (global placement with its
repair and legalization) unless it names a later stage. Routing and the ECO
add clock tree, hold and port buffers to it.

Utilization is the area of the standard cells, tap cells included, over the
core area less the memories and their halos. Fill and decap cells are left
out. A slice starts at 54% by the floorplan's count, which takes the
synthesized netlist with every flop as its scan twin and adds the tap cells
that the floorplan inserts. The outline is sized to that figure and is frozen
with the RTL. At the end of the placement stage the utilization is higher by
what placement repair added.

The slice is built with five engine multipliers, the least that the engine's
schedule allows. At that size it is planned at the measured 31,894 placed
cells at the end of placement, which replaces the first estimate of 28,000.
The block of eight slices and the top is planned at 273,288 placed cells at
the end of placement and takes 287,763 after routing and the ECO.

.. list-table:: Measured size at five multipliers, release 1.0
   :header-rows: 1
   :widths: 40 12 12 16 20

   * - figure
     - slice
     - top
     - block (8 slices and the top)
     - run
   * - placed cells at the end of placement
     - 31,894
     - 18,136
     - 273,288
     - slice run 23, top run 25
   * - placed cells after routing and the ECO
     - 33,453
     - 20,139
     - 287,763
     - slice run 23, top run 25

The slice's port drivers, sized since slice run 18 for the loads of the top's
routed nets, added about 1,000 placed cells to the 30,861 of slice run 1.

In slice run 23 the floorplan's count gave 54.64% (4,449.0 um² of cells with
scan twins, and the tap cells). At the end of placement the same slice stood
at 57.27%. The 2.63 points between the two are what placement repair
added.

Resets
======

Both resets are active low, and all registers in the design reset
synchronously, because the kit's scan flops have no reset pin. Each reset is
synchronized by a two-flop synchronizer in its own domain, and each clock must
run while its reset is low. Clock-gate enables are forced open during
reset, so gated registers reset too. The two domains can be reset apart, and
the tables below give what a reset of one domain alone does.

Edges are counted on the clock of the domain. Edge 1 is the first rising edge
at which the reset pin is sampled at its new level.

Core reset alone
----------------

A core reset empties the pipeline and drops the bins in flight, returns the
configuration to its reset values (all windows disabled), clears the counters
and their event registers, STATUS and the slot valid bits, and drops the core
side's ready level. No bin is accepted until the internal reset is released.
The fabric side stays out of reset and answers each access with ERROR while
the ready level it sees is low.

.. list-table:: Core reset delays
   :header-rows: 1
   :widths: 60 40

   * - event
     - delay
   * - internal core reset asserted after core_rst_n falls
     - 2 core_clk edges
   * - core registers cleared, bin_out_valid low from then on
     - at edge 3 of the top, edge 4 of the slices
   * - ready level low at the fabric side (waiting access ends with ERROR)
     - the second hclk edge after core_clk edge 3 (the third if the first sample is metastable)
   * - stat_irq low
     - with the ready level seen low at the fabric side
   * - internal core reset released after core_rst_n rises
     - 2 core_clk edges
   * - first bin accepted at T0
     - the bin that T0 captures at core_clk edge 3 after core_rst_n rises
   * - core side ready level high (at least 16 core cycles after release)
     - at core_clk edge 19 after core_rst_n rises
   * - first access answered OKAY
     - an access whose address phase ends after the second hclk edge that follows the ready level's rise
   * - stat_irq follows the core interrupt again
     - at the second hclk edge after the ready level rises

Fabric reset alone
------------------

A fabric reset abandons a pending access and leaves the core domain, its
configuration and the bin stream as they were. You can assert ``hresetn`` at
any time. While it is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is
OKAY, driven from the pin itself, and ``stat_irq`` is low. After the fabric
reset the fabric side keeps its request low for a guard time and then until it
sees the acknowledge low, so an acknowledge left from before the reset never
completes a new access. Within the clock limits of the Jizera-IRC integration
notes, section Clocks, the guard is longer than any request and acknowledge
round trip.

The slave's data-phase flops are reset by the ``hresetn`` pin, sampled on
``hclk``. The fabric side of the handshake is reset by the internal fabric
reset, the output of the two-flop synchronizer. The pin's flops and the
synchronizer's first stage can take one fall of ``hresetn`` at different
edges, so the slave follows the internal fabric reset as well. At the first
``hclk`` edge at which the internal fabric reset is low, the slave abandons its
data phase, unless the address phase of that data phase ended at the edge
before. A data phase that the fabric side had taken, or that was recorded
before the reset, is thus never offered again, while a transfer that starts in
the first cycle after ``hresetn`` rises is kept. An abandoned data phase ends
without a response. The slave holds the write
data from the first cycle of the data phase, and the fabric side takes the
held data, so a write that it takes later still carries the master's data.

The outcome for an access that a fabric reset cuts is given in the Jizera-IRC
interface, sections Reset and Requests that meet.

.. list-table:: Fabric reset delays
   :header-rows: 1
   :widths: 60 40

   * - event
     - delay
   * - ahb_hreadyout high, ahb_hresp OKAY, stat_irq low
     - at once, from the hresetn pin
   * - slave's data-phase flops reset, a pending data phase abandoned
     - at edge 1 of hresetn low
   * - internal fabric reset asserted after hresetn falls
     - 2 hclk edges
   * - internal fabric reset released after hresetn rises
     - 2 hclk edges
   * - request held low after the internal fabric reset ends (guard)
     - 16 hclk cycles, then until the acknowledge is seen low
   * - access started in the first cycle after hresetn rises
     - is recorded at edge 1, waits 24 hclk cycles, and ends OKAY at edge 26
   * - stat_irq follows the core interrupt again
     - at once, since the hresetn pin gates it

A transfer whose address phase ends after ``hresetn`` rises and before the
guard has ended is recorded by the slave's data-phase flops, which the pin
has already released. It waits with ``ahb_hreadyout`` low until the guard
ends, and is then answered normally.
