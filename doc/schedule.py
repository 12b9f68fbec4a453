#!/usr/bin/env python3
"""Check the modulo schedule of rtl/kalman_engine.v and write doc/schedule.rst from it."""
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl" / "kalman_engine.v"
OUT = ROOT / "doc" / "schedule.rst"

NAMES = {
    "P_M": "m", "P_Q": "q", "P_HY": "hy", "P_HZ": "hz", "P_GY": "gy", "P_GZ": "gz",
    "P_KY": "Ky", "P_KS": "Ks", "P_KC": "Kc", "P_KZ": "Kz", "P_KT": "Kt",
    "P_YU": "y+", "P_SU": "s+", "P_CU": "c+", "P_ZU": "z+", "P_TU": "t+",
    "P_YY": "P+_yy", "P_YS": "P+_ys", "P_YC": "P+_yc", "P_SS": "P+_ss", "P_SC": "P+_sc",
    "P_CC": "P+_cc", "P_ZZ": "P+_zz", "P_ZT": "P+_zt", "P_TT": "P+_tt",
    "P_UY": "uy", "P_CY": "cy", "P_UZ": "uz", "P_CZ": "cz",
}

# cycle from which the engine holds each operand that does not come from a lane
READY = {"c": "CAPTURE + 1", "S": "RECIP_IN", "i": "RECIP_OUT", "ra": "RETURN_A + 2", "r": "RETURN_B + 2"}

# products whose result feeds another product: (consumer, producer)
CHAINS = [
    ("P_Q", "P_M"),
    ("P_YU", "P_KY"), ("P_YY", "P_KY"), ("P_YS", "P_KY"), ("P_YC", "P_KY"),
    ("P_SU", "P_KS"), ("P_SS", "P_KS"), ("P_SC", "P_KS"),
    ("P_CU", "P_KC"), ("P_CC", "P_KC"),
    ("P_ZU", "P_KZ"), ("P_ZZ", "P_KZ"), ("P_ZT", "P_KZ"),
    ("P_TU", "P_KT"), ("P_TT", "P_KT"),
    ("P_CY", "P_UY"), ("P_CZ", "P_UZ"),
]

# operands held by the engine: product -> names in READY
OPERANDS = {
    "P_M": ["c"], "P_HY": ["S"], "P_HZ": ["S"], "P_GY": ["ra"], "P_GZ": ["ra"],
    "P_KY": ["i"], "P_KS": ["i"], "P_KC": ["i"], "P_KZ": ["i"], "P_KT": ["i"],
    "P_YU": ["r"], "P_SU": ["r"], "P_CU": ["r"], "P_ZU": ["r"], "P_TU": ["r"],
    "P_UY": ["r"], "P_UZ": ["r"], "P_CY": ["i"], "P_CZ": ["i"],
}

# a covariance element is read by the reader no later than the cycle the writer updates it
OVERWRITES = [
    ("P_SS", "P_YS"), ("P_SC", "P_YS"), ("P_SC", "P_YC"), ("P_CC", "P_YC"), ("P_TT", "P_ZT"),
    ("P_KY", "P_YY"), ("P_KS", "P_YS"), ("P_KC", "P_YC"), ("P_KZ", "P_ZZ"), ("P_KT", "P_ZT"),
]

RESULTS = ["P_YU", "P_SU", "P_CU", "P_ZU", "P_TU", "P_YY", "P_YS", "P_YC", "P_SS", "P_SC",
           "P_CC", "P_ZZ", "P_ZT", "P_TT", "P_CY", "P_CZ"]


def read_rtl():
    text = RTL.read_text()
    constants = {}
    for name, expression in re.findall(r"localparam integer (\w+) = ([^;]+);", text):
        try:
            constants[name] = int(eval(expression, {}, dict(constants)))
        except (NameError, SyntaxError, TypeError):
            pass
    rows = re.findall(r"(P_\w+):\s*product_offset = by_interval\(\s*(\d+),\s*(\d+),\s*(\d+),\s*(\d+)\);", text)
    if len(rows) != 29:
        raise SystemExit(f"schedule: found {len(rows)} product offsets in {RTL.name}, expected 29")
    order = sorted(rows, key=lambda row: constants[row[0]])
    offsets = {row[0]: dict(zip((4, 5, 6, 8), map(int, row[1:]))) for row in order}
    return constants, [row[0] for row in order], offsets


def lanes_of(products, offsets, interval, lanes):
    ranked = sorted(products, key=lambda p: (offsets[p] % interval, products.index(p)))
    return {p: ranked.index(p) % lanes for p in products}


def check(constants, products, offsets, interval, lanes):
    errors = []
    lane = lanes_of(products, offsets, interval, lanes)
    cells = {}
    for p in products:
        cell = (offsets[p] % interval, lane[p])
        if cell in cells:
            errors.append(f"{NAMES[p]} and {NAMES[cells[cell]]} share lane {lane[p]} at phase {cell[0]}")
        cells[cell] = p
    latency = constants["LANE_LATENCY"]
    ready = {key: eval(expression, {}, constants) for key, expression in READY.items()}
    for p, needs in OPERANDS.items():
        for need in needs:
            if offsets[p] - 1 < ready[need]:
                errors.append(f"{NAMES[p]} muxed at {offsets[p] - 1} before its operand is held at {ready[need]}")
    for consumer, producer in CHAINS:
        if offsets[consumer] - 1 < offsets[producer] + latency:
            errors.append(f"{NAMES[consumer]} muxed before {NAMES[producer]} leaves its lane")
    noise_scale = offsets["P_Q"] + latency + 1
    for use in (5, 7):
        if (noise_scale - use) % interval == 0:
            errors.append(f"w * a in cycle {noise_scale} meets the wide scaler's use in cycle {use}")
    for p in ("P_SS", "P_TT"):
        if offsets[p] - 1 < noise_scale + 3:
            errors.append(f"{NAMES[p]} muxed before the process noise is added")
    if offsets["P_HY"] != offsets["P_HZ"]:
        errors.append("hy and hz read the gate register in different cycles")
    decide = max(offsets[p] + latency for p in ("P_GY", "P_GZ", "P_HY", "P_HZ"))
    for p in RESULTS:
        if offsets[p] + latency <= decide:
            errors.append(f"{NAMES[p]} lands before the outlier decision")
        if offsets[p] + latency > constants["WRITE_BACK"] - 1:
            errors.append(f"{NAMES[p]} lands after the write-back")
    for reader, writer in OVERWRITES:
        if offsets[reader] - 1 > offsets[writer] + latency:
            errors.append(f"{NAMES[reader]} reads after {NAMES[writer]} overwrote its operand")
    read, write = 1, constants["WRITE_BACK"]
    if (write - read) % interval == 0:
        errors.append("track-store read and write-back meet")
    if (constants["LOOKUP_B"] - constants["LOOKUP_A"]) % interval == 0:
        errors.append("lookups A and B meet")
    if constants["DONE"] > constants["LOOP_BOUND"]:
        errors.append("loop longer than its bound")
    return lane, errors


def table(rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}".rstrip())
    return lines


def render(constants, products, offsets):
    lines = [
        ".. generated by doc/schedule.py from rtl/kalman_engine.v; edit the offsets there",
        "",
        "Modulo schedule",
        "===============",
        "",
        "Every update of the Kalman engine runs the same fixed schedule, counted in cycles after",
        "its issue. A lane product enters its lane at its offset, with operands that the engine",
        "registered in the cycle before, and its result leaves the lane three cycles later.",
        "Issues are II cycles or a multiple of II apart, so products of the updates in flight meet",
        "in one lane only when their offsets agree modulo II and they share the lane. The",
        "schedule therefore gives every product its own pair of offset modulo II and lane. The",
        "products are ranked by offset modulo II, and within one offset in the order m, q, hy,",
        "hz, gy, gz, Ky, Ks, Kc, Kz, Kt, y+, s+, c+, z+, t+, P+ (yy, ys, yc, ss, sc, cc, zz, zt,",
        "tt), uy, cy, uz, cz. In that ranking they take lanes 0 to LANES - 1 in turn, so that",
        "each lane carries II products at most. The same rule keeps the two lookups, and the",
        "track-store read and write-back, in different cycles modulo II. The narrow scalers are",
        "shared under it as well, with fixed offsets for every LANES.",
        "",
        "The steps outside the lanes have the same offsets for every LANES.",
        "",
    ]
    fixed = [
        ["step", "offset"],
        ["track-store read presented", "1"],
        ["stored track captured", str(constants["CAPTURE"])],
        ["lookup A (measured position)", str(constants["LOOKUP_A"])],
        ["lookup B (predicted position)", str(constants["LOOKUP_B"])],
        ["innovation variances to the reciprocal units", str(constants["RECIP_IN"])],
        ["inverse variances returned", str(constants["RECIP_OUT"])],
        ["displacements of lookups A and B returned", f"{constants['LOOKUP_A'] + constants['MAP_LATENCY']}, "
                                                      f"{constants['LOOKUP_B'] + constants['MAP_LATENCY']}"],
        ["write-back presented", str(constants["WRITE_BACK"])],
        ["completion, and the first read that sees the update", str(constants["DONE"])],
    ]
    lines += table(fixed, [60, 15])
    loop = constants["DONE"]
    lines += [
        "",
        f"The loop length L is {loop} cycles for every LANES, against the bound of",
        f"{constants['LOOP_BOUND']}.",
        "",
    ]
    summary = [["LANES", "II", "lane cycles used", "L", "P"]]
    for lanes in range(4, 9):
        interval = math.ceil(30 / lanes)
        period = interval * math.ceil((loop + 1) / interval)
        summary.append([str(lanes), str(interval), f"29 of {lanes * interval} ({100 * 29 / (lanes * interval):.0f}%)",
                        str(loop), str(period)])
    lines += table(summary)
    lines += ["", "P is the issue period of one track, from the section Throughput.", ""]
    noise = {interval: offsets["P_Q"][interval] + constants["LANE_LATENCY"] + 1 for interval in (4, 5, 6, 8)}
    lines += [
        "The narrow products run on scalers of their own, each used in cycles that differ by",
        "less than four or by a number that no II divides. The offsets below are those of the",
        "cycle in which a product is formed, one cycle after its operands are registered. Only",
        "w * a follows the lane schedule, in the cycle after q leaves its lane.",
        "",
    ]
    scalers = [
        ["scaler", "factor", "products by offset"],
        ["distance 0", "d", "P_sc * d 4, P_ys * d 5, c * d 6"],
        ["distance 1", "d, a", "P_cc * d 4, P_ss * d 5, q_c * a 6"],
        ["distance 2", "d", "P_zt * d 4, s * d 5"],
        ["distance 3", "d", "P_tt * d 4, t * d 5"],
        ["wide 0", "d2, d", "c * d2 5, A_ys * d 8"],
        ["wide 1", "d2, d", "P_yc * d2 5, A_yc * d 8"],
        ["wide 2", "d2, d", "P_sc * d2 5, A_sc * d 7, A_yc * d2 8"],
        ["wide 3", "d2, d, a", "P_cc * d2 5, A_zt * d 7, w * a "
                               + ", ".join(f"{noise[i]} (II {i})" for i in (4, 5, 6, 8))],
        ["correction y and z", "Dx", f"s' * Dx and t' * Dx {constants['LOOKUP_A'] + constants['MAP_LATENCY']} (lookup A), "
                                     f"{constants['LOOKUP_B'] + constants['MAP_LATENCY']} (lookup B)"],
        ["map coordinates y and z", "scale", f"{constants['LOOKUP_A'] - 2} (lookup A), {constants['LOOKUP_B'] - 2} (lookup B)"],
    ]
    lines += table(scalers, [25, 15, 60])
    lines.append("")
    for lanes in range(4, 9):
        interval = math.ceil(30 / lanes)
        per = {p: offsets[p][interval] for p in products}
        lane, _ = check(constants, products, per, interval, lanes)
        lines += [f"LANES = {lanes}", "-" * len(f"LANES = {lanes}"), "",
                  f"II = {interval}. Lookups A and B at {constants['LOOKUP_A']} and {constants['LOOKUP_B']}, "
                  f"track-store read and write-back at 1 and {constants['WRITE_BACK']}, L = {loop}.",
                  "Each cell gives the product and its offset.", ""]
        rows = [["offset mod II"] + [f"lane {k}" for k in range(lanes)]]
        for phase in range(interval):
            row = [str(phase)]
            for k in range(lanes):
                found = [p for p in products if per[p] % interval == phase and lane[p] == k]
                row.append(f"{NAMES[found[0]]} {per[found[0]]}" if found else "")
            rows.append(row)
        lines += table(rows)
        lines.append("")
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    constants, products, offsets = read_rtl()
    failed = False
    for lanes in range(4, 9):
        interval = math.ceil(30 / lanes)
        per = {p: offsets[p][interval] for p in products}
        _, errors = check(constants, products, per, interval, lanes)
        for error in errors:
            print(f"schedule: LANES={lanes}: {error}")
            failed = True
    if failed:
        return 1
    text = render(constants, products, offsets)
    if "--check" in sys.argv[1:]:
        if not OUT.exists() or OUT.read_text() != text:
            print(f"schedule: {OUT.relative_to(ROOT)} differs from the schedule in {RTL.relative_to(ROOT)}")
            return 1
        print("schedule: 5 LANES checked, document current")
        return 0
    OUT.write_text(text)
    print(f"schedule: 5 LANES checked, {OUT.relative_to(ROOT)} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
