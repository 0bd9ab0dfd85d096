#!/usr/bin/env python3
"""Precision check of the reference model: one interferer 40 dB above the noise, cancelled by the
bit-exact model and by the same chain in double precision."""

import argparse
import os
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import slc_model as m

SCIENCE_U = [2 * (s - 4) / 32 for s in range(8)]
AUX_U = [0.5, 0.75, -0.5, -0.75]
INTERFERER_U = 13 / 32
NOISE_POWER = 1.0
INR_DB = 40.0
WEIGHT_SCALE = 127
BEAM_SHIFT = 3
COEF_SHIFT = 0
OUT_SHIFT = 4
FLOOR = 1


def steering(u):
    return numpy.exp(1j * numpy.pi * u * numpy.arange(m.ELEMENTS))


def quantized_weights():
    """12 x 32 steering-vector weights at 8 bits, science beams first."""
    ideal = numpy.array([WEIGHT_SCALE * steering(u).conj() for u in SCIENCE_U + AUX_U])
    return numpy.clip(numpy.round(ideal.real), -128, 127) + 1j * numpy.clip(numpy.round(ideal.imag), -128, 127)


def make_scene(generator, frames):
    """Elements (frames, channels, elements) at 8 bits and the interferer waveform (frames, channels)."""
    amplitude = numpy.sqrt(NOISE_POWER * 10 ** (INR_DB / 10))
    phase = generator.uniform(0, 2 * numpy.pi, (frames, m.CHANNELS))
    waveform = amplitude * numpy.exp(1j * phase)
    shape = (frames, m.CHANNELS, m.ELEMENTS)
    noise = numpy.sqrt(NOISE_POWER / 2) * (generator.standard_normal(shape) + 1j * generator.standard_normal(shape))
    field = waveform[:, :, None] * steering(INTERFERER_U)[None, None, :] + noise
    elements = numpy.clip(numpy.round(field.real), -128, 127) + 1j * numpy.clip(numpy.round(field.imag), -128, 127)
    return elements, waveform


def run_fixed(elements, weights):
    """The bit-exact model with the solver model. Returns beam registers, outputs and the model."""
    model = m.SlcModel()
    pair = [[(int(w.real), int(w.imag)) for w in beam] for beam in weights]
    for partition in range(m.PARTITIONS):
        model.load_weights(partition, m.pack_weights([pair] * m.PAIRS))
    model.write_cfg(beam_shift=BEAM_SHIFT, coef_shift=COEF_SHIFT, out_shift=OUT_SHIFT)
    model.write_floor(FLOOR)
    model.write_run(1)

    frames = elements.shape[0]
    beams = numpy.zeros((frames, m.CHANNELS, m.BEAMS), complex)
    outputs = numpy.zeros((frames, m.CHANNELS, m.SCIENCE), complex)
    clipped = numpy.zeros(frames // m.FRAMES_PER_INTEGRATION, int)
    real = elements.real.astype(int).tolist()
    imaginary = elements.imag.astype(int).tolist()
    for index in range(frames):
        frame = [list(zip(real[index][channel], imaginary[index][channel])) for channel in range(m.CHANNELS)]
        for sample in model.frame(frame):
            beams[index, sample.channel] = [complex(*b) for b in sample.beams]
            outputs[index, sample.channel] = [complex(*o) for o in sample.outputs]
            clipped[sample.integration] += sample.clipped
    return beams, outputs, clipped, model


def run_double(elements, weights):
    """The same chain in double precision: exact beams, covariance, solve and canceller."""
    beams = elements @ weights.T
    science = beams[:, :, :m.SCIENCE]
    aux = beams[:, :, m.SCIENCE:]
    frames = elements.shape[0]
    integrations = frames // m.FRAMES_PER_INTEGRATION
    outputs = science.copy()
    coefficients = {}
    for k in range(integrations):
        span = slice(k * m.FRAMES_PER_INTEGRATION, (k + 1) * m.FRAMES_PER_INTEGRATION)
        for channel in range(m.CHANNELS):
            a = aux[span, channel]
            s = science[span, channel]
            covariance = a.T @ a.conj()
            cross = a.T @ s.conj()
            solution = numpy.linalg.solve(covariance, cross)
            coefficients[k, channel] = solution
            if k >= 2:
                c = coefficients[k - 2, channel]
                outputs[span, channel] = s - a @ c.conj()
    return beams, outputs, coefficients


def interference_power(values, waveform):
    """Mean power, over integrations, channels and beams, of the part of values coherent with
    the waveform. Each integration has its own coefficients, so each gets its own least-squares
    gain, less that estimate's noise bias."""
    blocks = values.shape[0] // m.FRAMES_PER_INTEGRATION
    powers = []
    for block in range(blocks):
        span = slice(block * m.FRAMES_PER_INTEGRATION, (block + 1) * m.FRAMES_PER_INTEGRATION)
        part, wave = values[span], waveform[span]
        energy = numpy.sum(numpy.abs(wave) ** 2, axis=0)[:, None]
        gain = numpy.einsum("ncb,nc->cb", part, wave.conj()) / energy
        residual = part - gain[None, :, :] * wave[:, :, None]
        residual_power = numpy.sum(numpy.abs(residual) ** 2, axis=0) / (part.shape[0] - 1)
        coherent = numpy.abs(gain) ** 2 - residual_power / energy
        powers.append(coherent * energy / part.shape[0])
    return numpy.mean(powers)


def decibels(value):
    return 10 * numpy.log10(value) if value > 0 else float("-inf")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--integrations", type=int, default=6)
    arguments = parser.parse_args()
    if arguments.integrations < 3:
        parser.error("at least 3 integrations: cancellation starts in integration 2")
    started = time.time()

    generator = numpy.random.default_rng(arguments.seed)
    frames = arguments.integrations * m.FRAMES_PER_INTEGRATION
    weights = quantized_weights()
    elements, waveform = make_scene(generator, frames)

    fixed_beams, fixed_outputs, clipped, model = run_fixed(elements, weights)
    double_beams, double_outputs, double_coefs = run_double(elements, weights)

    # Measured integrations, cancellation on
    measured = slice(2 * m.FRAMES_PER_INTEGRATION, frames)
    wave = waveform[measured]
    beam_noise = NOISE_POWER * numpy.mean(numpy.sum(numpy.abs(weights[:m.SCIENCE]) ** 2, axis=1))
    fixed_noise = beam_noise / 4 ** BEAM_SHIFT
    rows = []
    for name, beams, outputs, noise, out_scale in (
            ("fixed point", fixed_beams, fixed_outputs, fixed_noise, 2 ** OUT_SHIFT),
            ("double", double_beams, double_outputs, beam_noise, 1)):
        before = interference_power(beams[measured][:, :, :m.SCIENCE], wave) / noise
        after = interference_power(outputs[measured] * out_scale, wave) / noise
        total = numpy.mean(numpy.abs(outputs[measured] * out_scale) ** 2) / noise
        rows.append((name, decibels(before), decibels(after), decibels(before / after), decibels(total)))

    gains = numpy.abs(weights @ steering(INTERFERER_U)) / numpy.sum(numpy.abs(weights), axis=1)

    # Coefficients of the same integrations, and the interference their difference leaves
    response = weights[m.SCIENCE:] @ steering(INTERFERER_U)
    interferer_power = numpy.mean(numpy.abs(waveform) ** 2)
    unit = 2.0 ** (13 - COEF_SHIFT)
    largest = {"fixed": 0.0, "double": 0.0}
    left = []
    for solve in model.solves:
        for channel in range(m.CHANNELS):
            fixed = numpy.array([[complex(*pair) for pair in row] for row in solve.coefficients[channel]]).T / unit
            double = double_coefs[solve.integration, channel]
            largest["fixed"] = max(largest["fixed"], numpy.abs(fixed.real).max(), numpy.abs(fixed.imag).max())
            largest["double"] = max(largest["double"], numpy.abs(double.real).max(), numpy.abs(double.imag).max())
            left.append(numpy.abs((fixed - double).conj().T @ response) ** 2 * interferer_power)
    difference = decibels(numpy.mean(left) / beam_noise)

    print("Scene")
    print("  array                 32 elements, half-wavelength line, u = sin(angle)")
    print("  science beams at u    " + " ".join("%.4f" % u for u in SCIENCE_U))
    print("  aux beams at u        " + " ".join("%.4f" % u for u in AUX_U))
    print("  interferer at u       %.5f, constant envelope, random phase each sample" % INTERFERER_U)
    print("  noise                 complex Gaussian, %.1f LSB^2 per element" % NOISE_POWER)
    print("  interferer            %.0f dB above the noise per element (amplitude %.0f LSB)"
          % (INR_DB, numpy.sqrt(NOISE_POWER * 10 ** (INR_DB / 10))))
    print("  weights               steering vectors, amplitude %d, rounded to 8 bits" % WEIGHT_SCALE)
    print("  interferer gain re main lobe, dB")
    print("                        science " + " ".join("%.1f" % decibels(g ** 2) for g in gains[:8]))
    print("                        aux     " + " ".join("%.1f" % decibels(g ** 2) for g in gains[8:]))
    print("Run")
    print("  seed %d, %d integrations of 64 frames, 32 channels; measured over integrations 2 to %d"
          % (arguments.seed, arguments.integrations, arguments.integrations - 1))
    print("  BEAM_SHIFT %d, COEF_SHIFT %d, OUT_SHIFT %d, SOLVE.FLOOR %d" % (BEAM_SHIFT, COEF_SHIFT, OUT_SHIFT, FLOOR))
    print("  largest coefficient part: double %.3f, fixed point %.3f (range +-%d)"
          % (largest["double"], largest["fixed"], 2 ** (2 + COEF_SHIFT)))
    print("  status: SINGULAR %d, SATURATED %d, CLIPPED %d"
          % tuple(bool(model.status & bit) for bit in (m.STATUS_SINGULAR, m.STATUS_SATURATED, m.STATUS_CLIPPED)))
    print("  clipped channel-samples by integration: " + " ".join(str(count) for count in clipped)
          + " (of 2048; integrations 0 and 1 are not cancelled)")
    print("Interference in the science beams, dB relative to the beam noise (mean of 32 channels x 8 beams)")
    print("  %-12s %8s %8s %13s" % ("chain", "before", "after", "cancellation"))
    for name, before, after, cancellation, _ in rows:
        print("  %-12s %8.1f %8.1f %13.1f" % (name, before, after, cancellation))
    print("Output power after cancellation, dB relative to the beam noise: fixed point %.2f, double %.2f"
          % (rows[0][4], rows[1][4]))
    print("Interference that the coefficient difference (fixed point less double, %d solves) leaves: %.1f dB"
          " relative to the beam noise" % (len(model.solves), difference))
    print("Run time %.1f s" % (time.time() - started))


if __name__ == "__main__":
    main()
