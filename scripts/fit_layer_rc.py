#!/usr/bin/env python3
# ----------------------------------------------------------------
# fit_layer_rc.py    Per-layer wire RC fitted to extracted nets
# ----------------------------------------------------------------

import argparse
import random
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def routed_lengths(def_path):
    lengths = {}
    units = 1000.0
    segment = re.compile(r"(Metal\d)\s+(?:\S+\s+)*?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
    with open(def_path) as handle:
        in_nets = False
        name = None
        text = []
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
            text.append(stripped)
            if stripped.endswith(";") and name is not None:
                per_layer = dict.fromkeys(LAYERS, 0.0)
                for layer, x1, y1, x2, y2 in segment.findall(" ".join(text)):
                    if layer not in per_layer:
                        continue
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    per_layer[layer] += (abs(x2 - x1) + abs(y2 - y1)) / units
                lengths[name] = per_layer
                name = None
    return lengths


def extracted_nets(spef_path):
    names = {}
    nets = {}
    current = None
    section = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line[1].isdigit():
                    section = None
                else:
                    parts = line.split()
                    if len(parts) == 2:
                        names[parts[0]] = parts[1]
                    continue
            if line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                current = names.get(net, net).replace("\\", "")
                nets[current] = [float(total), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and current is not None:
                parts = line.split()
                if len(parts) == 4:
                    nets[current][1] += float(parts[3])
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--sample", type=int, default=20000)
    args = parser.parse_args()

    lengths = routed_lengths(args.def_file)
    extracted = extracted_nets(args.spef_file)
    common = sorted(name for name in lengths if name in extracted and sum(lengths[name].values()) > 20.0)
    if len(common) < 1000:
        sys.exit(f"FAIL only {len(common)} routed nets matched between DEF and SPEF")
    random.seed(1)
    sample = random.sample(common, min(args.sample, len(common)))

    matrix = numpy.array([[lengths[name][layer] for layer in LAYERS] + [1.0] for name in sample])
    capacitance = numpy.array([extracted[name][0] for name in sample])
    resistance = numpy.array([extracted[name][1] for name in sample])
    cap_fit, *_ = numpy.linalg.lstsq(matrix, capacitance, rcond=None)
    res_fit, *_ = numpy.linalg.lstsq(matrix, resistance, rcond=None)

    print(f"# {len(sample)} of {len(common)} routed nets over 20 um")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:7s} capacitance {cap_fit[index] * 1e3:.5f} fF/um  resistance {res_fit[index] * 1e3:.3f} mOhm/um")
    print(f"offset  capacitance {cap_fit[-1]:.5f} pF  resistance {res_fit[-1]:.2f} Ohm")
    predicted = matrix @ cap_fit
    error = numpy.abs(predicted - capacitance) / numpy.maximum(capacitance, 1e-6)
    print(f"median capacitance error {numpy.median(error) * 100:.1f}%")


if __name__ == "__main__":
    main()
