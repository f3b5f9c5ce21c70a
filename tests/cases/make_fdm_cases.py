import json, os
ROOTS = [(129, 0), (22, 13), (837, 419), (500, 200), (1, 55), (300, 600), (700, 419), (838, 26), (5, 64),
         (77, 200), (401, 3), (613, 111)]
DELAYS = {0: (0, 37, 1111, 3168), 1: (0, 1111, 10512, 21024), 3: (0, 37, 500, 1584)}
CASES = {
    "f0_fdm8": dict(fmt=0, log2=3, band=800, subframe=1, sfn=40, occasion=200, seed=41, offsets=[2048, 0, -1024, 0]),
    "f3_fdm4": dict(fmt=3, log2=2, band=-576, subframe=1, sfn=60, occasion=210, seed=42, offsets=[0, 4095, 0, -4096]),
    "f1_fdm2": dict(fmt=1, log2=1, band=-36, subframe=4, sfn=801, occasion=220, seed=43, offsets=[1024, 0, 0, -2048]),
    "f3_fdm8_refused": dict(fmt=3, log2=3, band=0, subframe=1, sfn=70, occasion=230, seed=44, offsets=None, level=-21.10),
    "f3_fdm4_refused": dict(fmt=3, log2=2, band=500, subframe=1, sfn=80, occasion=240, seed=45, offsets=None),
    "ci_fdm2": dict(fmt=0, log2=1, band=990, subframe=3, sfn=17, occasion=6, seed=46, offsets=None, short=True),
    "ci_f3_fdm2": dict(fmt=3, log2=1, band=300, subframe=3, sfn=17, occasion=7, seed=47, offsets=[0, 0, 2048, 0],
                       short=True),
}
TOP = {1: -15.02, 2: -18.03, 3: -21.04}
for name, c in CASES.items():
    fmt, m = c["fmt"], 1 << c["log2"]
    lines = ["{", '  "config": "../../rtl/core/tables/structure_format%d.json",' % fmt, '  "format": %d,' % fmt]
    if c.get("short"):
        lines += ['  "windows": "short",', '  "capture_frames": 6144,']
    lines += ['  "band_start": %d,' % c["band"], '  "occasions_log2": %d,' % c["log2"],
              '  "subframe": %d,' % c["subframe"], '  "sfn": %d,' % c["sfn"], '  "occasion": %d,' % c["occasion"],
              '  "seed": %d,' % c["seed"]]
    if c["offsets"]:
        lines.append('  "freq_offsets": %s,' % json.dumps(c["offsets"]))
    lines.append('  "occasion_antennas": [')
    for n in range(m):
        lines.append("    [")
        for a in range(4):
            u, cv = ROOTS[(4 * n + a) % len(ROOTS)]
            delay = DELAYS[fmt][(n + a) % 4]
            lines.append('      {"type": "preamble", "u": %d, "cv": %d, "delay": %d, "level": %.2f}%s'
                         % (u, cv, delay, c.get("level", TOP[c["log2"]]), "," if a < 3 else ""))
        lines.append("    ]" + ("," if n < m - 1 else ""))
    lines += ["  ]", "}"]
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), name + ".json")
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")
    json.load(open(path))
