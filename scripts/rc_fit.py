#!/usr/bin/env python3
"""Fit per-layer wire figures of the global-route estimate to extraction."""

import sys

import numpy

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from rc_compare import read_spef, weighted_median  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def main():
    unit_dir, extracted_path, clock_file, slow_scale = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    current = {
        "Metal1": (8.54576e-03, 1e-10), "Metal2": (2.53519e-03, 1.69121e-04),
        "Metal3": (1.54329e-03, 1.82832e-04), "Metal4": (6.31424e-04, 1.66454e-04),
        "Metal5": (6.84051e-04, 8.57431e-05)}

    # Read unit passes and extraction
    print("Reading unit passes")
    via = read_spef("%s/unit_none_slow.spef" % unit_dir)
    unit = {layer: read_spef("%s/unit_%s_slow.spef" % (unit_dir, layer)) for layer in LAYERS}
    print("Reading", extracted_path)
    extracted = read_spef(extracted_path)
    clock_nets = set(open(clock_file).read().split())

    names = [name for name in via if name in extracted and extracted[name][0] > 0 and extracted[name][1] > 0]
    lengths = numpy.array([[unit[layer][name][0] for layer in LAYERS] for name in names])
    res_lengths = numpy.array([[unit[layer][name][1] - via[name][1] for layer in LAYERS] for name in names])
    via_res = numpy.array([via[name][1] for name in names])
    ext_cap = numpy.array([extracted[name][0] for name in names]) * slow_scale
    ext_res = numpy.array([extracted[name][1] for name in names])
    is_clock = numpy.array([name in clock_nets for name in names])
    total = lengths.sum(axis=1)
    keep = total >= 5.0
    print("Nets compared %d (guide length 5 um or more), clock %d" % (keep.sum(), (keep & is_clock).sum()))
    print("Guide length per layer (um), signal / clock:")
    for index, layer in enumerate(LAYERS):
        print("  %-7s %10.0f %10.0f   resistance-pass check %10.0f" % (
            layer, lengths[keep & ~is_clock, index].sum(), lengths[keep & is_clock, index].sum(),
            res_lengths[keep, index].sum()))
    print("Via and pin resistance in the estimate %.0f ohm over all nets" % via_res[keep].sum())

    # Fit capacitance and resistance per micron
    # The sums of the nets led by each layer are matched, which weights long
    # nets as timing does. Via resistance gets its own factor because the
    # estimate places more vias than the router leaves.
    fit_rows = keep & (lengths[:, 1:].sum(axis=1) > 0)
    dominant = lengths.argmax(axis=1)
    cap_rows, cap_sums, res_rows, res_sums = [], [], [], []
    for index in range(1, len(LAYERS)):
        for group in (fit_rows & (dominant == index) & ~is_clock, fit_rows & (dominant == index) & is_clock):
            if group.sum() < 20:
                continue
            cap_rows.append(lengths[group][:, 1:].sum(axis=0))
            cap_sums.append(ext_cap[group].sum())
            res_rows.append(numpy.append(res_lengths[group][:, 1:].sum(axis=0), via_res[group].sum()))
            res_sums.append(ext_res[group].sum())
    cap_fit, *_ = numpy.linalg.lstsq(numpy.array(cap_rows), numpy.array(cap_sums), rcond=None)
    res_fit, *_ = numpy.linalg.lstsq(numpy.array(res_rows), numpy.array(res_sums), rcond=None)
    via_scale = res_fit[-1]
    print("Via resistance factor %.3f (%.1f ohm a cut against the 20 ohm of the LEF)" % (via_scale, 20 * via_scale))
    proposed = {"Metal1": (current["Metal1"][0], current["Metal1"][1])}
    for index, layer in enumerate(LAYERS[1:]):
        proposed[layer] = (res_fit[index] * 1e-3, cap_fit[index] * 1e-3)

    # Ratios before and after
    def predict(figures, via_factor=1.0):
        cap = sum(lengths[:, i] * figures[layer][1] * 1e3 for i, layer in enumerate(LAYERS))
        res = sum(res_lengths[:, i] * figures[layer][0] * 1e3 for i, layer in enumerate(LAYERS)) + via_res * via_factor
        return cap, res

    def describe(label, figures, via_factor=1.0):
        cap, res = predict(figures, via_factor)
        print("\n%s (estimate over extraction x%.2f)" % (label, slow_scale))
        for group, mask in (("signal", keep & ~is_clock), ("clock", keep & is_clock)):
            cap_ratio = cap[mask] / ext_cap[mask]
            res_ratio = res[mask] / ext_res[mask]
            weights = total[mask]
            print("  %-6s cap median %.3f  length-weighted median %.3f  total %.3f  p10 %.3f  p90 %.3f" % (
                group, numpy.median(cap_ratio), weighted_median(list(zip(cap_ratio, weights))),
                cap[mask].sum() / ext_cap[mask].sum(), *numpy.percentile(cap_ratio, [10, 90])))
            print("  %-6s res median %.3f  length-weighted median %.3f  total %.3f  p10 %.3f  p90 %.3f" % (
                group, numpy.median(res_ratio), weighted_median(list(zip(res_ratio, weights))),
                res[mask].sum() / ext_res[mask].sum(), *numpy.percentile(res_ratio, [10, 90])))
        for index, layer in enumerate(LAYERS[1:], start=1):
            dominant = keep & (lengths.argmax(axis=1) == index)
            if dominant.sum():
                print("  %-6s dominant: %5d nets, cap length-weighted median %.3f, res %.3f" % (
                    layer, dominant.sum(),
                    weighted_median(list(zip(cap[dominant] / ext_cap[dominant], total[dominant]))),
                    weighted_median(list(zip(res[dominant] / ext_res[dominant], total[dominant])))))

    describe("Current figures", current)
    describe("Fitted figures, LEF vias", proposed)
    describe("Fitted figures, fitted vias", proposed, via_scale)

    # Placement figures from the guide layer mix
    print("\nProposed layer_rc (kohm/um, pF/um)")
    for layer in LAYERS:
        print("    %s %.5e %.5e" % (layer, *proposed[layer]))
    for group, mask in (("signal", keep & ~is_clock), ("clock", keep & is_clock)):
        mix = lengths[mask].sum(axis=0)
        mix = mix / mix.sum()
        res = sum(mix[i] * proposed[layer][0] for i, layer in enumerate(LAYERS))
        cap = sum(mix[i] * proposed[layer][1] for i, layer in enumerate(LAYERS))
        print("  %s_wire_rc {%.5e %.5e}  (layer mix %s)" % (
            group, res, cap, " ".join("%s %.2f" % (layer, mix[i]) for i, layer in enumerate(LAYERS))))


if __name__ == "__main__":
    main()
