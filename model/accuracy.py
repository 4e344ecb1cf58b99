#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# accuracy.py    centroid error of the model on synthetic spots
# ----------------------------------------------------------------------------

import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import centroider_model as cm  # noqa: E402
from model import fit  # noqa: E402

THRESHOLD  = 64
SATURATION = 1000
BLACK      = 16


def render(xc, yc, amplitude, sigma):
    """Point-sampled Gaussian on the black level, rounded to whole counts."""
    pixels = {}
    reach = int(math.ceil(5 * sigma))
    for y in range(int(yc) - reach, int(yc) + reach + 2):
        for x in range(int(xc) - reach, int(xc) + reach + 2):
            value = BLACK + amplitude * math.exp(-0.5 * ((x - xc) ** 2 + (y - yc) ** 2) / sigma ** 2)
            pixels[(x, y)] = min(1023, int(value + 0.5))
    return pixels


def double_gaussian(image, cal):
    """Least-squares fit of ln I = a + bx + cy + d r^2 in double precision,
    over the same fit pixels and the same Q3.9 log values as the model."""
    classes = cm.classify(image, cal)
    ys, xs = np.nonzero(classes["fit"])
    logv = classes["log"][ys, xs] / 512.0
    x = xs.astype(float)
    y = ys.astype(float)
    xr = (xs.min() + xs.max()) / 2
    yr = (ys.min() + ys.max()) / 2
    u = x - xr
    v = y - yr
    design = np.column_stack([np.ones_like(u), u, v, u * u + v * v])
    (_, b, c, d), *_ = np.linalg.lstsq(design, logv, rcond=None)
    return xr - b / (2 * d), yr - c / (2 * d)


def q16_value(word):
    return cm.to_signed(word, 32) / 65536.0


def measure(count, saturated, rng, cal):
    """Errors (model - double, model - true, double - true) in pixels."""
    errors = []
    for _ in range(count):
        xc = rng.uniform(40, 980)
        yc = rng.uniform(40, 980)
        if saturated:
            sigma = rng.uniform(1.5, 6.0)
            amplitude = rng.uniform(1500, 6000)
        else:
            sigma = rng.uniform(0.8, 3.0)
            amplitude = rng.uniform(200, 900)
        image, blobs = cm.blob_fields(render(xc, yc, amplitude, sigma), cal)
        assert len(blobs) == 1
        fields = blobs[0]
        x_model, y_model, gauss, fallback = fit.centroid(fields)
        x_model = q16_value(x_model)
        y_model = q16_value(y_model)
        if saturated:
            assert gauss and not fallback
            x_double, y_double = double_gaussian(image, cal)
        else:
            assert not gauss and not fallback
            x_double = fields["SWX"] / fields["SW"]
            y_double = fields["SWY"] / fields["SW"]
        errors.append((
            math.hypot(x_model - x_double, y_model - y_double),
            math.hypot(x_model - xc, y_model - yc),
            math.hypot(x_double - xc, y_double - yc),
        ))
    return np.array(errors)


def main():
    parser = argparse.ArgumentParser(description="centroid accuracy of the reference model")
    parser.add_argument("--spots", type=int, default=200, help="spots per class")
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()

    cal = cm.Registers().snapshot()
    cal.update(threshold=THRESHOLD, sat_level=SATURATION, black_level=BLACK)
    rng = np.random.default_rng(args.seed)

    print(f"{args.spots} spots per class, T {THRESHOLD}, S {SATURATION}, B {BLACK}, errors in px")
    print(f"{'class':<14}{'against':<20}{'mean':>12}{'worst':>12}")
    for name, saturated in (("unsaturated", False), ("saturated", True)):
        errors = measure(args.spots, saturated, rng, cal)
        for column, against in enumerate(("double, same method", "true centre", "double vs true")):
            print(f"{name:<14}{against:<20}{errors[:, column].mean():>12.3e}{errors[:, column].max():>12.3e}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
