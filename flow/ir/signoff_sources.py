#!/usr/bin/env python3
import sys
import tomllib

config_path, out_dir = sys.argv[1:3]
with open(config_path, "rb") as config_file:
    power = tomllib.load(config_file)["power"]

# the sign-off feeds each bump at points on the straps under it; points within a pad's
# width belong to one pad, drawn at its centre
pad = 16.0
volts = {"VDD": 0.7, "VSS": 0.0}
for net, points in power["sources"].items():
    pads = []
    for _, x, y in sorted(points, key=lambda point: point[1]):
        if pads and x - pads[-1][0][0] < pad:
            pads[-1].append((x, y))
        else:
            pads.append([(x, y)])
    if not pads:
        sys.exit(f"no sources for {net}")
    with open(f"{out_dir}/worst_sources_{net}.txt", "w") as sources:
        for group in pads:
            xs = [x for x, _ in group]
            ys = [y for _, y in group]
            centre_x = (min(xs) + max(xs)) / 2
            centre_y = (min(ys) + max(ys)) / 2
            sources.write(f"{centre_x:.3f}, {centre_y:.3f}, {pad:.1f}, {volts[net]:.3f}\n")
