#!/usr/bin/env python3
# Wire capacitance: extraction against the flow's estimate

import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    print(f"rc_correlation: FAIL {message}")
    sys.exit(1)


def read_def_lengths(path):
    """Routed length in um of each signal net on each layer."""
    lengths = {}
    units = None
    in_nets = False
    name = None
    layer_index = {layer: index for index, layer in enumerate(LAYERS)}
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                lengths[name] = numpy.zeros(len(LAYERS))
                continue
            words = text.split()
            if len(words) < 3 or words[0] not in ("+", "NEW") or name is None:
                continue
            if words[0] == "+" and words[1] not in ("ROUTED", "FIXED"):
                continue
            layer = words[2] if words[0] == "+" else words[1]
            if layer not in layer_index or "RECT" in words:
                continue
            points = point.findall(text)
            if len(points) < 2:
                continue
            (x0, y0), (x1, y1) = points[0], points[1]
            x0, y0 = float(x0), float(y0)
            x1 = x0 if x1 == "*" else float(x1)
            y1 = y0 if y1 == "*" else float(y1)
            lengths[name][layer_index[layer]] += abs(x1 - x0) + abs(y1 - y0)
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    if not lengths:
        fail(f"{path} has no routed nets")
    for name in lengths:
        lengths[name] /= units
    return lengths


def read_spef_caps(path):
    """Total wire capacitance in pF of each net."""
    names = {}
    caps = {}
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line:
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip() and not line.startswith("*"):
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                _, key, cap = line.split()[:3]
                caps[names.get(key, key).replace("\\", "")] = float(cap)
    if not caps:
        fail(f"{path} has no *D_NET entries")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--min-length", type=float, default=100.0)
    arguments = parser.parse_args()

    print(f"rc_correlation: reading {arguments.def_file}", flush=True)
    lengths = read_def_lengths(arguments.def_file)
    print(f"rc_correlation: reading {arguments.extracted}", flush=True)
    extracted = read_spef_caps(arguments.extracted)
    print(f"rc_correlation: reading {arguments.estimate}", flush=True)
    estimate = read_spef_caps(arguments.estimate)

    # Pair nets that all three sources know
    common = [name for name in lengths if name in extracted and name in estimate]
    if len(common) < 0.9 * len(lengths):
        fail(f"only {len(common)} of {len(lengths)} routed nets found in both parasitics files")
    long_nets = [name for name in common if lengths[name].sum() >= arguments.min_length]
    if not long_nets:
        fail(f"no net of at least {arguments.min_length} um")

    # Fit capacitance per um on each layer to the extraction
    matrix = numpy.array([lengths[name] for name in long_nets])
    target = numpy.array([extracted[name] for name in long_nets])
    used = matrix.sum(axis=0) > 0
    fit, _, _, _ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
    print(f"nets routed {len(lengths)}, paired {len(common)}, of {arguments.min_length:.0f} um or more {len(long_nets)}")
    print("layer   routed mm  extracted fF/um (fit)")
    column = 0
    for index, layer in enumerate(LAYERS):
        total = matrix[:, index].sum() / 1000.0
        if used[index]:
            print(f"{layer:7s} {total:10.1f}  {fit[column] * 1000.0:8.4f}")
            column += 1
        else:
            print(f"{layer:7s} {total:10.1f}  -")

    # Compare totals and per-net ratios
    ratio = numpy.array([extracted[name] / estimate[name] for name in long_nets if estimate[name] > 0])
    total_extracted = sum(extracted[name] for name in common)
    total_estimate = sum(estimate[name] for name in common)
    print(f"total wire capacitance: extracted {total_extracted:.1f} pF, estimate {total_estimate:.1f} pF, "
          f"ratio {total_extracted / total_estimate:.3f}")
    print(f"per-net ratio on nets of {arguments.min_length:.0f} um or more: median {numpy.median(ratio):.3f}, "
          f"10% {numpy.percentile(ratio, 10):.3f}, 90% {numpy.percentile(ratio, 90):.3f}")

    # Split the ratio by the share of each net on the top routing layer
    top = LAYERS.index("Metal5")
    paired = [name for name in long_nets if estimate[name] > 0]
    share = numpy.array([lengths[name][top] / lengths[name].sum() for name in paired])
    print("Metal5 share  nets  median ratio")
    for low, high in ((0.0, 0.2), (0.2, 0.4), (0.4, 0.6), (0.6, 0.8), (0.8, 1.01)):
        selected = (share >= low) & (share < high)
        if selected.any():
            print(f"{low:.1f} to {min(high, 1.0):.1f}  {selected.sum():6d}  {numpy.median(ratio[selected]):.3f}")


if __name__ == "__main__":
    main()
