import json
import sys

from .pipeline import LEVEL_RANGE

LEVELS = (LEVEL_RANGE[1], LEVEL_RANGE[0])
MODES = ("ideal",) + tuple("fixed%d" % level for level in LEVELS)
H_EBR = 8


def fmt_db(value):
    return "n/a" if value is None else "%.1f" % value


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def worst(cases, key):
    return max(case[key] for case in cases)


def summary(results):
    rows = []
    for entry in entries(results):
        res = entry["resources"]
        fits = res["combine_real_time"] and bool(res["ebr_lane"]) and res["ebr_lane"] <= H_EBR
        rows.append([entry["name"], entry["fmt"], res["taps"], res["width"] or "full",
                     res["accumulators"], fmt_db(entry["white"])]
                    + [fmt_db(worst(entry["cases"], mode)) for mode in MODES]
                    + ["yes" if entry["meets"] else "**no**", "yes" if fits else "**no**"])
    return table(["Candidate", "Format", "J", "W", "KA", "White input", "Worst ideal"]
                 + ["Worst fixed %g dBFS" % level for level in LEVELS]
                 + ["Meets -35 dB", "Fits cycles and 8 EBR"], rows)


def per_delay(results, fmt):
    chosen = [e for e in entries(results) if e["fmt"] == fmt]
    delays = sorted({case["delay"] for case in chosen[0]["cases"]})
    rows = []
    for entry in chosen:
        row = [entry["name"]]
        for delay in delays:
            cases = [c for c in entry["cases"] if c["delay"] == delay]
            row.append(fmt_db(max(worst(cases, mode) for mode in MODES)))
        rows.append(row)
    return table(["Candidate"] + ["d = %d" % d for d in delays], rows)


def per_residue(results, fmt, mode):
    rows = []
    for entry in entries(results):
        if entry["fmt"] != fmt or mode not in entry["residue"]:
            continue
        rows.append([entry["name"]] + [fmt_db(v) for v in entry["residue"][mode]])
    return table(["Candidate"] + ["%d" % r for r in range(12)], rows)


def resources(results):
    rows = []
    for entry in entries(results):
        res = entry["resources"]
        span = res["second_pass"]
        rows.append([entry["name"], entry["fmt"],
                     "%d + %d" % (res["windows_first"], res["windows_second"]),
                     res["combine_cycles_window"], "yes" if res["combine_real_time"] else "**no**",
                     res["coefficients_bank"], res["ebr_lane"] if res["ebr_lane"] else "n/a",
                     res["ici_cycles"],
                     "[%d, %d)" % tuple(span) if span else "none",
                     "%.2f" % res["replay_end_ms"]])
    return table(["Candidate", "Format", "Windows (pass 0 + 1)", "KA J cycles per window",
                  "Under 4,300", "H words per bank", "H EBR per lane", "ICI cycles per lane",
                  "Second pass", "Capture + replays (ms)"], rows)


def sweep(results, fmt):
    rows = []
    for row in results.get("sweep|%d" % fmt, []):
        widths = [key for key in row if key.startswith("W=")]
        rows.append([row["law"], row["weights"], row["taps"], row["accumulators"], row["cycles"],
                     fmt_db(row["combine"])] + [fmt_db(row[w]) for w in widths])
    if not rows:
        return ""
    return table(["Crossfade", "C", "J", "KA", "KA J", "Combine only"] + widths, rows)


def levels(results, fmt):
    rows = [["%g" % row["level"], row["exponent"], fmt_db(row["ideal"]),
             fmt_db(row["fixed"]) + (" (saturated)" if row.get("saturated") else "")]
            for row in results.get("levels|%d" % fmt, [])]
    if not rows:
        return ""
    return table(["Input (dBFS)", "Block exponent", "Float on the same samples", "Fixed point"], rows)


def entries(results):
    return [value for key, value in results.items()
            if "|" in key and key.split("|")[0] not in ("sweep", "levels", "observability", "moves", "shifts")]


def grid_columns(figures):
    return ([fmt_db(figures["on_grid"]), fmt_db(figures["leak"])]
            + [fmt_db(value) for value in figures["noise"].values()]
            + [fmt_db(value) for value in figures["offsets"].values()])


def grid_header(figures):
    return (["On-grid", "Off-grid leak"] + ["SNR %s dB" % snr for snr in figures["noise"]]
            + ["%s Hz" % hz for hz in figures["offsets"]])


def format3_grid(results):
    chosen = [e for e in entries(results) if "grid" in e]
    if not chosen:
        return ""
    return table(["Candidate"] + grid_header(chosen[0]["grid"]),
                 [[e["name"]] + grid_columns(e["grid"]) for e in chosen])


def shifts(results):
    rows = results.get("shifts|3", [])
    if not rows:
        return ""
    levels = list(rows[0]["levels"])
    body = [[row["shift"]] + [fmt_db(row["levels"][level]["worst"])
                              + (" (saturated)" if row["levels"][level]["saturated"] else "")
                              for level in levels] for row in rows]
    return table(["SH"] + ["%s dBFS" % level for level in levels], body)


def moves(results):
    rows = results.get("moves|3", [])
    if not rows:
        return ""
    return table(["Weight of the moved tones"] + grid_header(rows[0]),
                 [["%g" % row["move_weight"]] + grid_columns(row) for row in rows])


def write(results, path):
    parts = ["Generated by python3 -m model.algorithm.study from its JSON results.", "",
             "## Error against the direct transform (dB, worst test preamble)", "",
             summary(results), ""]
    for fmt in sorted({e["fmt"] for e in entries(results)}):
        parts += ["## Format %d, worst over ideal and fixed point per delay (dB)" % fmt, "",
                  per_delay(results, fmt), "",
                  "## Format %d, per k mod 12, ideal, all test preambles (dB)" % fmt, "",
                  per_residue(results, fmt, "ideal"), "",
                  "## Format %d, per k mod 12, fixed point at %g dBFS (dB)" % (fmt, LEVELS[-1]), "",
                  per_residue(results, fmt, "fixed"), ""]
        text = sweep(results, fmt)
        if text:
            parts += ["## Format %d, C variants, white input, ideal (dB)" % fmt, "", text, ""]
        if fmt == 3:
            parts += ["## Format 3, white input, ideal (dB)", "",
                      "Error per grid tone against the direct transform: the 839 tones at unit "
                      "power, unit noise on every off-grid fine tone of the band (leak), the noise "
                      "figures that follow at the SNR given over the 839 x 5 kHz band, and every "
                      "tone moved by an offset that the windows turn back at their centre.", "",
                      format3_grid(results), ""]
            text = moves(results)
            if text:
                parts += ["## Format 3, weights fitted with moved tones, white input, ideal (dB)", "",
                          "The moved tones are +-625 and +-1,250 Hz. Weight 0 is the fit with "
                          "the off-grid zeros alone.", "", text, ""]
            text = shifts(results)
            if text:
                parts += ["## Format 3, correction shift, bit-exact model, worst of the quick test "
                          "preambles (dB)", "", text, ""]
        text = levels(results, fmt)
        if text:
            parts += ["## Format %d, chosen structure across input levels (dB)" % fmt,
                      "", "Root 129, shift 13, band start -36, delay 37.", "", text, ""]
    rows = [[key.split("|")[1], value["hidden_samples"], value["below_tenth"], value["below_half"],
             "%.2g" % value["worst"]] for key, value in results.items() if key.startswith("observability")]
    if rows:
        parts += ["## Symbol windows only: signal directions seen by the FFT windows", "",
                  table(["Format", "Samples outside every window", "Directions under 10 %",
                         "Directions under 50 %", "Smallest share"], rows), ""]
    if "shared correction" in results:
        shared = results["shared correction"]
        parts += ["## One H for both formats, chosen structure, white input, ideal", "",
                  table(["Format", "Error (dB)"], [[key, fmt_db(value)] for key, value in shared.items()]),
                  ""]
    parts += ["## Resources and cycles", "", resources(results), ""]
    with open(path, "w") as handle:
        handle.write("\n".join(parts))


if __name__ == "__main__":
    merged = {}
    for name in sys.argv[2:]:
        with open(name) as handle:
            merged.update(json.load(handle))
    write(merged, sys.argv[1])
