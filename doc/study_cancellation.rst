Cancellation study
==================

We run one scene through the bit-exact reference model, solver included, and through the same
chain in double precision, to see what the block's number formats cost. Both chains get the same
8-bit elements and the same 8-bit weights, so the difference between them is the block's own
arithmetic: the beam register, the 12-bit covariance input, the solver, the 16-bit coefficients
and the output rounding. The double-precision chain forms exact beams, solves each channel's
covariance with a general linear solver and applies the coefficients of integration k in
integration k+2, as the block does.

Scene
-----

The array is a line of 32 elements at half-wavelength spacing, and directions are given as
u = sin(angle). The eight science beams point at u = -0.25 to 0.1875 in steps of 0.0625, and the
four auxiliary beams at u = 0.5, 0.75, -0.5 and -0.75, in the sidelobe regions of the science
beams. Every beam uses steering-vector weights of amplitude 127, rounded to 8 bits. Each element
carries complex Gaussian noise of 1 LSB² and one interferer at u = 0.40625, 40 dB above the noise
(amplitude 100 LSB), which keeps the elements inside 8 bits. The interferer has a constant
envelope and a random phase in every sample. Every channel sees the same directions with its own
noise and interferer phases.

The interferer lies on a sidelobe peak of every beam. Its gain relative to the main lobe is
-28.8 dB to -20.6 dB in the science beams and -13.4, -24.3, -30.0 and -29.8 dB in the four
auxiliary beams.

======================= ==============================
Setting                 Value
======================= ==============================
``CFG.BEAM_SHIFT``      3
``CFG.COEF_SHIFT``      0
``CFG.OUT_SHIFT``       4
``SOLVE.FLOOR``         1
Integrations            6 of 64 frames, 32 channels
Random seed             1
======================= ==============================

Measurement
-----------

The interference in a science beam is the part that is coherent with the interferer's waveform.
For every integration, channel and beam we fit a least-squares gain to the waveform, remove the
noise bias of that estimate and average the power over the 32 channels and 8 beams. Figures are
in dB relative to the thermal noise of a science beam. The figure before cancellation is taken
from the science beams as formed (the beam register), and the figure after from the output beams,
scaled back by 2^OUT_SHIFT. Integrations 0 and 1 are not cancelled, so both are measured over
integrations 2 to 5.

Results
-------

The figures below were printed by this command, run from the top of the repository in about
5 s::

    python3 model/study_cancellation.py

============ ================ =============== =================
Chain        Before (dB)      After (dB)      Cancellation (dB)
============ ================ =============== =================
Fixed point  30.4             -17.0           47.3
Double       30.4             -17.0           47.4
============ ================ =============== =================

The fixed-point chain cancels to within 0.1 dB of double precision. The residual of -17 dB is
set by estimating the coefficients from 64 samples, since double precision stops at the same
figure. The same run printed these further figures:

* The output power after cancellation was 1.22 dB above the beam noise in fixed point and
  1.19 dB in double precision.
* The fixed-point coefficients differ from the double-precision ones of the same integrations by
  an amount that would leave interference 35.9 dB below the beam noise, about 19 dB under the
  residual.
* The largest coefficient part was 0.430 (0.423 in double precision), well inside the range of
  ±4 that ``COEF_SHIFT`` = 0 gives.
* ``SINGULAR`` and ``SATURATED`` stayed clear. ``CLIPPED`` was set by the two uncancelled
  integrations, in which every channel-sample clipped at the output, and no channel-sample
  clipped from integration 2 on.
