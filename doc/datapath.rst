..
   ===========================================================================
   datapath.rst   Lane ports and bit-exact datapath arithmetic
   ===========================================================================

=============================
Hawksbill-DSM: Lane Datapath
=============================

The lane turns four carriers of 1.92 Msps complex samples into one 1-bit
stream at 122.88 Mb/s. Each carrier is interpolated by 64 in three steps
(two halfband stages and a CIC), moved to its place in a +/-3 MHz
composite by its own oscillator, and the composite is moved to fs/4
(30.72 MHz) and shaped by an eighth-order bandpass noise shaper. This
document defines the arithmetic exactly. The reference model in model/
follows it bit for bit. Rates are given for the 122.88 MHz speed grade.
The arithmetic is the same at both grades, whose rates are given in the
interface specification, section 1.1.

1. Notation
===========

All values are two's complement integers. ``>>>`` is an arithmetic shift
right, which rounds towards minus infinity. ``satN(x)`` clamps x to
-2^(N-1) to 2^(N-1) - 1. ``wrapN(x)`` keeps the low N bits of x as a
signed value. ``round(x, s)`` is ``(x + 2^(s-1)) >>> s``.

2. Lane ports
=============

The lane partition (module ``dsm_lane``) has the ports below. All inputs
are registered by the top on ``clk_dsm`` and every output leaves a lane
register.

====================  ===  ==================================================
Port                  Dir  Function
====================  ===  ==================================================
``clk_dsm``           in   lane clock, from the lane's gate at the root
``rst_n``             in   lane reset from the sequencer, active low,
                           asynchronous assert
``test_mode``         in   test mode
``scan_en``           in   scan shift enable
``scan_in[1:0]``      in   scan chain inputs
``scan_out[1:0]``     out  scan chain outputs
``tx_phase``          in   1 in the cycle that starts a ``clk_tx`` cycle
``in_valid``          in   a sample is on ``in_data``; exactly every 16 cycles
``in_first``          in   this sample starts playout; only with carrier 0
``in_carrier[1:0]``   in   local carrier of the sample, 0 to 3 in turn
``in_data[23:0]``     in   sample: I in [23:12], Q in [11:0]
``cfg_wr``            in   register write strobe, one cycle
``cfg_addr[7:0]``     in   register address
``cfg_data[15:0]``    in   register value
``tx_data[1:0]``      out  bit pair, earlier bit in [0]
``tx_clk``            out  forwarded clock register
====================  ===  ==================================================

3. Sample schedule
==================

The top sends one sample every 16 cycles, local carriers 0, 1, 2, 3 in
turn, so each carrier gets one sample every 64 cycles. The cycle with
carrier 0 is the lane's sample boundary. ``in_first`` marks the first
sample of a playout start. In that cycle the lane restarts its datapath:
the halfband histories read as zero, the oscillator phases, CIC, upmix
phase and noise-shaper states return to zero, and the sample with
``in_first`` is sample 0 of every carrier's new sequence. While RUN is 0
the datapath is held in the same cleared state and the samples are
discarded. When RUN becomes 1 at a sample boundary, that boundary's sample
is sample 0, exactly as at a playout start.

After a restart the lane sends 0 bits until the new sequence reaches the
noise shaper, 107 cycles after the sample with ``in_first`` at the port
with four carriers (16 cycles fewer for each carrier less). A restart that
arrives while an earlier one is still in the pipeline replaces it.

The index m counts the samples of one carrier from the playout start. A
sample index before 0 reads as zero in every filter.

4. First halfband (hb1)
=======================

hb1 interpolates each carrier by 2 with a 27-tap halfband filter of gain 2.
Its delay line for carrier c is region c (words 64c to 64c + 63) of a
256 x 32 single-port SRAM, with I in bits [23:12] and Q in [11:0]. For
each input sample ``x[m]`` (I and Q alike) it gives two outputs:

    ``y[2m] = sat12(round(sum_{i=0..13} H1[i] * x[m-i], 15))``

    ``y[2m+1] = x[m-6]``

H1 is symmetric (``H1[i] = H1[13-i]``) and is listed in section 10.

5. Second halfband (hb2)
========================

hb2 interpolates each carrier by 2 again with an 11-tap halfband filter of
gain 2, its delay lines in its own SRAM laid out as hb1's. For each input
``u[k]``:

    ``z[2k] = sat12(round(sum_{i=0..5} H2[i] * u[k-i], 15))``

    ``z[2k+1] = u[k-2]``

H2 is symmetric (``H2[i] = H2[5-i]``) and is listed in section 10.

6. Oscillator and mixer (nco_mix)
=================================

Each carrier c has a 16-bit phase ``P[c]``, zero at the playout start,
which advances by its frequency word ``F[c]`` (register NCO_FREQ) after
each of its 7.68 Msps samples ``z[j]``:

    ``P[c][j+1] = (P[c][j] + F[c]) mod 2^16``

with ``F[c]`` the word of sample ``z[j]``, which the interface
specification gives in section 5.3.

The offset that a word gives at each speed grade, and the words that keep
a carrier inside the composite, are given in the interface specification,
section 1.2. The table holds
``T[n] = floor(2047 * sin(2 pi n / 1024) + 0.5)`` for n = 0 to 1023. With ``a = P[c][j] >> 6``:

    ``s = T[a]``, ``co = T[(a + 256) mod 1024]``

    ``mI = round(zI * co - zQ * s, 11)``, ``mQ = round(zI * s + zQ * co, 11)``

The composite is the sum over the carriers enabled in CARRIER_EN (and
below ``LANE_CARRIERS``):

    ``X[j] = sum_c m[c][j]``

Each ``m`` lies within +/-2,896, so X fits 16 bits without a clamp.

7. CIC interpolator (cic)
=========================

A three-stage CIC with differential delay 1 interpolates I and Q by 16.
Every value is ``wrap24``. The combs run at 7.68 Msps:

    ``c1[j] = X[j] - X[j-1]``, ``c2[j] = c1[j] - c1[j-1]``, ``c3[j] = c2[j] - c2[j-1]``

The integrators run at 122.88 MHz on the zero-stuffed comb output, with
``e[n] = c3[j]`` for ``n = 16j`` and 0 otherwise:

    ``i1[n] = i1[n-1] + e[n]``, ``i2[n] = i2[n-1] + i1[n]``, ``i3[n] = i3[n-1] + i2[n]``

The CIC gain is 256, removed by ``w[n] = i3[n] >>> 8`` (16 bits).

8. Upmix (upmix)
================

The composite moves to fs/4 as a real 17-bit signal:

========  =================
n mod 4   ``r[n]``
========  =================
0         ``wI[n]``
1         ``-wQ[n]``
2         ``-wI[n]``
3         ``wQ[n]``
========  =================

9. Noise shaper (noise_shaper)
==============================

The noise shaper is an eighth-order bandpass loop: the fourth-order
lowpass cascade of integrators with feedback (CIFB), with every delay
z^-1 replaced by -z^-2. Each of the four resonators holds two 20-bit
states ``s0`` and ``s1`` and gives ``y = s1``. The quantizer full scale
is ``FS = 2^15``.

9.1 Coefficient code
--------------------

Each coefficient K is a 12-bit code of two terms. Term t (t = 0 in bits
[5:0], t = 1 in bits [11:6]) has an enable in bit 5, a sign in bit 4 and
a shift in bits [3:0]:

    ``K(x) = sum_t en_t * (sgn_t ? -(x >>> sh_t) : (x >>> sh_t))``

9.2 Loop
--------

For each n, with ``v[n] = +1`` if ``y4[n] >= 0`` and -1 otherwise:

    ``x1 = NS_B(r[n]) - NS_A1(v[n] * FS)``

    ``xi = NS_C(i-1)(y(i-1)[n]) - NS_Ai(v[n] * FS)`` for i = 2 to 4

    ``s0_i[n+1] = sat20(-s1_i[n] - xi)``, ``s1_i[n+1] = s0_i[n]``

The output bit is ``b[n] = 1`` when ``v[n] = +1``. The decision of cycle n
reaches every resonator in the same cycle. The terms and their sums are
exact, and only the new state ``s0`` is clamped.

9.3 Overload
------------

A cycle in which any of the four ``sat20`` clamps acts is a saturation
cycle. An 8-bit counter O, zero at the playout start, becomes O + 2 (not
above 255) after a saturation cycle and O - 1 (not below 0) after any
other. In a cycle whose new value of O is OVL_LIMIT or more (OVL_LIMIT not
0), every state and O are cleared instead of updated, and the loop starts
again from zero in the next cycle. The bit ``b[n]`` of that cycle is sent
as decided. A loop that clamps in every second cycle, as an overloading
tone at fs/4 does, therefore still reaches the limit.

10. Coefficients
================

The filter and loop coefficients are derived by the reference model
(model/design_coefficients.py), which also checks the loop's stability
and state ranges. Its results are listed here. The values and figures
below are the output of ``make coefficients``, which runs that script and
writes the lane's coefficient package and the model's copy of the values.

10.1 Halfband taps
------------------

Both halfbands are designed by iteratively reweighted least squares over
the passband of +/-0.7 MHz around each carrier, with the sum of the taps
held at 2^15, and rounded to 16 bits with that sum kept exact. The taps of
the even phase are listed below. The remaining taps follow from the
symmetry of sections 4 and 5.

=====  ========  ========
i      H1[i]     H2[i]
=====  ========  ========
0          85       566
1        -288     -3674
2         706     19492
3       -1502
4        2967
5       -6168
6       20584
=====  ========  ========

The rounded filters give the figures below. The image band is the
passband reflected about half the output rate, and the rejection is the
smallest attenuation in it.

=====  ====  ===========  ==================  ========  ===============
Stage  Taps  Output rate  Image band          Ripple    Image rejection
=====  ====  ===========  ==================  ========  ===============
hb1    27    3.84 Msps    1.22 to 2.62 MHz    0.005 dB  65.6 dB
hb2    11    7.68 Msps    3.14 to 4.54 MHz    0.002 dB  71.4 dB
=====  ====  ===========  ==================  ========  ===============

10.2 Noise-shaper codes
-----------------------

The loop is designed on its lowpass prototype at an oversampling ratio of
10.24 (fs/4 +/- 3 MHz). The noise transfer function has four zeros at
z = 1 and the poles of a Butterworth highpass (bilinear transform), placed
for a maximum gain of 1.5. The poles are 0.8534 +/- 0.2516j and
0.7438 +/- 0.0908j. The loop has no local feedback around its resonators,
so its zeros cannot be spread across the band.

The states are scaled for peaks near 2^17 with four full-scale carriers,
and NS_A4 is held at 1. Each code is the two-term code, among the three
nearest to its scaled value, whose combination keeps the maximum gain and
in-band power of the transfer function closest to the design. NS_B equals
NS_A1, so the signal gain at fs/4 is exactly 1. The reset codes are
listed below.

========  =======  =====  =================  ==========
Register  Address  Code   Terms              Value
========  =======  =====  =================  ==========
NS_B      0x10     0xD60  1 - 2^-5           0.968750
NS_A1     0x11     0xD60  1 - 2^-5           0.968750
NS_A2     0x12     0x860  1 + 2^-1           1.500000
NS_A3     0x13     0x820  1 + 1              2.000000
NS_A4     0x14     0x020  1                  1.000000
NS_C1     0x15     0x9A3  2^-3 + 2^-6        0.140625
NS_C2     0x16     0x962  2^-2 + 2^-5        0.281250
NS_C3     0x17     0xD22  2^-2 - 2^-4        0.187500
========  =======  =====  =================  ==========

With these codes the transfer function has a maximum gain of 1.504 and an
in-band noise power of -18.0 dB, against 1.500 and -18.1 dB for the design.

10.3 Loop figures
-----------------

The integer loop of section 9 was run with the reset codes and
OVL_LIMIT = 32 on the inputs below, each a complex tone or a sum of tones
moved to fs/4 as in section 8. A peak is the largest ``|s0|`` of a
resonator over the run (the clamp is at 524,288), and the SNR is taken
over fs/4 +/- 3 MHz with a Hann window, the tones' bins excluded.

============================================  ================================  ==========  =======
Input (65,536 cycles)                         Peak ``|s0|``, resonators 1 to 4  Saturation  SNR
============================================  ================================  ==========  =======
4 tones of 2,896 at -2.5, -0.9, 0.8, 2.6 MHz  138,613 134,974 137,013 42,053    0           12.1 dB
tone of 11,584 (-9.0 dBFS) at 1.0 MHz         167,624 159,879 155,299 44,606    0           18.7 dB
tone of 2,896 (-21.1 dBFS) at 1.0 MHz         85,533 104,677 113,998 39,259     0           7.9 dB
tone of 11,584 at -2.9 MHz                    107,406 127,366 128,712 40,825    0           13.3 dB
tone of 11,584 at 2.9 MHz                     107,405 125,959 126,566 40,527    0           12.8 dB
============================================  ================================  ==========  =======

The datapath keeps the noise-shaper input within 11,584 (0.35 FS), so the
loop overloads only when its coefficients are changed. The loop stays
stable up to a tone of 0.7 FS, as the runs below show.

==========================  =================  ================
Input (16,384 cycles)       Saturation cycles  Overload resets
==========================  =================  ================
tone of 0.5 FS at 1.0 MHz   0                  0
tone of 0.7 FS at 1.0 MHz   0                  0
tone of 0.8 FS at 1.0 MHz   71                 2
tone of 0.9 FS at 1.0 MHz   2,027              60
tone of 0.9 FS at 0 MHz     2,534              81
==========================  =================  ================

A tone at exactly fs/4 that overloads the loop clamps the states in
alternate cycles. Because a saturation cycle counts two, the counter
still climbs and the loop is reset.
