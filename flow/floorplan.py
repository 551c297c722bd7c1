#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return Path(os.environ["PLATFORM_DIR"])
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def lef_size(path, keyword, name):
    text = path.read_text()
    block = re.search(rf"{keyword} {re.escape(name)}\b(.*?)END {re.escape(name)}\b", text, re.S)
    if not block:
        sys.exit(f"floorplan: {keyword} {name} not found in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def lef_track(path, layer):
    text = path.read_text()
    block = re.search(rf"LAYER {layer}\b(.*?)END {layer}\b", text, re.S)
    return float(re.search(r"PITCH\s+([\d.]+)", block.group(1)).group(1))


def snap_up(value, origin, step):
    return origin + math.ceil(round((value - origin) / step, 6)) * step


def snap_down(value, origin, step):
    return origin + math.floor(round((value - origin) / step, 6)) * step


def um(value):
    return round(value, 3)


class Floorplan:
    def __init__(self, config, cell_area=None):
        self.config = config
        platform = platform_dir()
        tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
        cell_lef = platform / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"
        macro_lef = platform / "lef" / f"{config['macro_master']}.lef"
        self.site_w, self.row_h = lef_size(cell_lef, "SITE", "asap7sc7p5t")
        self.tap_w, _ = lef_size(cell_lef, "MACRO", "TAPCELL_ASAP7_75t_R")
        self.macro_w, self.macro_h = lef_size(macro_lef, "MACRO", config["macro_master"])
        self.m7_pitch = lef_track(tech_lef, "M7")
        self.m7_offset = 0.016
        self.cell_area = cell_area if cell_area is not None else config["cell_area_um2"]
        self.macro_count = 4 * config["macro_groups"]
        self.margin = config["core_margin_um"]
        self.revision_a()

    # core of revision A from the measured area, then the macro block inside it
    def revision_a(self):
        c = self.config
        macro_area = self.macro_count * self.macro_w * self.macro_h
        tap_area = 0.0
        for _ in range(4):
            core_area = (self.cell_area + tap_area) / c["utilization"] + macro_area
            height = math.sqrt(core_area / c["aspect_ratio"])
            height = 2 * self.row_h * round(height / (2 * self.row_h))
            width = snap_up(core_area / height, 0.0, self.site_w)
            tap_area = self.tap_estimate(width, height) * self.tap_w * self.row_h
        self.tap_area = tap_area
        self.core_width_a = width
        self.core_height = height
        self.die_width_a = um(width + 2 * self.margin)
        self.die_height = um(height + 2 * self.margin)
        self.core_x0 = self.margin
        self.core_y0 = self.margin

        halo = c["macro_halo_um"]
        self.slots = []
        self.channels = []
        x = self.core_x0
        # The SRAM pins are 24 nm squares under the macro's M4 obstruction, reachable only along
        # an M4 track, so each macro row starts on the track grid.
        track = c["macro_track_pitch_um"]
        lower = snap_up(self.core_y0, 0.0, track)
        upper = snap_up(snap_up(lower + self.macro_h, self.core_y0, self.row_h), 0.0, track)
        for _ in range(c["macro_groups"]):
            mirrored = snap_up(x, self.core_x0, self.site_w)
            plain = snap_up(mirrored + self.macro_w + c["channel_um"], self.core_x0, self.site_w)
            self.slots += [(mirrored, lower, "MY"), (mirrored, upper, "MY"),
                           (plain, lower, "R0"), (plain, upper, "R0")]
            self.channels.append((mirrored + self.macro_w + halo, lower, plain - halo, upper + self.macro_h))
            x = plain + self.macro_w
        self.macro_east = x
        self.macro_top = upper + self.macro_h
        self.east_column_x = snap_up(self.macro_east + halo, self.core_x0, self.site_w)
        self.north_band_y = snap_up(self.macro_top + halo, self.core_y0, self.row_h)
        self.pin_limit = (1 - c["strip_fraction"]) * self.die_width_a - c["pin_clearance_um"]

    # two end caps per row segment and one tap every 25 um, the platform's tapcell distance
    def tap_estimate(self, width, height):
        rows = height / self.row_h
        channel_rows = 2 * self.macro_h / self.row_h * self.config["macro_groups"]
        return rows * (2 + width / 25.0) + channel_rows * 2

    def die_width(self, revision):
        if revision == "a":
            return self.die_width_a
        core = snap_down((1 - self.config["strip_fraction"]) * self.die_width_a - 2 * self.margin, 0.0, self.site_w)
        return um(core + 2 * self.margin)

    def core(self, revision):
        return (self.core_x0, self.core_y0, um(self.die_width(revision) - self.margin), um(self.die_height - self.margin))

    def regions(self, revision):
        x0, y0, x1, y1 = self.core(revision)
        found = {"north_band": (x0, self.north_band_y, self.east_column_x, y1),
                 "east_column": (self.east_column_x, y0, x1, y1)}
        for index, channel in enumerate(self.channels):
            found[f"channel_{index}"] = channel
        return found

    # vertical stripes of reserved M7 tracks, counted from the west die edge in both revisions
    def m7_reservation(self, revision):
        c = self.config
        width = self.die_width(revision)
        first = c["m7_period_tracks"] // 2
        stripes = []
        track = first
        while True:
            left = self.m7_offset + track * self.m7_pitch - self.m7_pitch / 2
            if left >= width:
                break
            right = left + c["m7_reserved_tracks"] * self.m7_pitch
            stripes.append((um(left), um(min(right, width))))
            track += c["m7_period_tracks"]
        return stripes

    # one VDD and VSS pair of M7 straps centred in every few gaps between reserved stripes
    def m7_straps(self):
        c = self.config
        period = c["m7_period_tracks"] * self.m7_pitch
        gap_track = c["m7_period_tracks"] // 2 + c["m7_reserved_tracks"]
        gap_left = self.m7_offset + gap_track * self.m7_pitch - self.m7_pitch / 2
        gap = period - c["m7_reserved_tracks"] * self.m7_pitch
        pair = 2 * c["m7_strap_width_um"] + c["m7_strap_spacing_um"]
        left = gap_left + (gap - pair) / 2
        return {"offset": um(left - self.core_x0), "pitch": um(period * c["m7_strap_every"]),
                "width": c["m7_strap_width_um"], "spacing": c["m7_strap_spacing_um"]}

    def anchor(self, value, edge):
        if value == "east_column":
            return self.east_column_x + 1.0
        if value == "pin_limit":
            return self.pin_limit
        if value == "north_band":
            return self.north_band_y
        length = self.die_height if edge == "west" else self.die_width_a
        return value * length

    def pin_groups(self):
        groups = []
        for edge in ("north", "west", "south"):
            side = self.config["pins"][edge]
            for group in side["groups"]:
                groups.append((edge, side["layer"], group["patterns"],
                               um(self.anchor(group["start"], edge)), um(self.anchor(group["end"], edge))))
        return groups


def tcl_list(values):
    return "{" + " ".join(tcl_list(v) if isinstance(v, (list, tuple)) else str(v) for v in values) + "}"


def write(plan, revision, out):
    out.mkdir(parents=True, exist_ok=True)
    die = (0.0, 0.0, plan.die_width(revision), plan.die_height)
    core = plan.core(revision)
    c = plan.config
    (out / "floorplan.mk").write_text(
        "# written by flow/floorplan.py\n"
        f"export DIE_AREA = {' '.join(str(v) for v in die)}\n"
        f"export CORE_AREA = {' '.join(str(v) for v in core)}\n")

    m7 = plan.m7_straps()
    lines = [
        "# written by flow/floorplan.py",
        f"set ::floorplan [dict create \\",
        f"  revision {revision} \\",
        f"  die {tcl_list(die)} \\",
        f"  core {tcl_list(core)} \\",
        f"  macro_master {c['macro_master']} \\",
        f"  macro_slots {tcl_list([(um(x), um(y), o) for x, y, o in plan.slots])} \\",
        f"  macro_halo {c['macro_halo_um']} \\",
        f"  channels {tcl_list([[um(v) for v in ch] for ch in plan.channels])} \\",
        f"  regions {tcl_list([item for name, rect in plan.regions(revision).items() for item in (name, [um(v) for v in rect])])} \\",
        f"  channel_density {int(round(100 * c['channel_density']))} \\",
        f"  m7_reservation {tcl_list(plan.m7_reservation(revision))} \\",
        f"  m7_straps {tcl_list([m7['offset'], m7['pitch'], m7['width'], m7['spacing']])} \\",
        f"  m8_straps {tcl_list([c['m8_strap_width_um'], c['m8_strap_pitch_um'], c['m8_strap_spacing_um']])} \\",
        f"  m9_straps {tcl_list([c['m9_strap_width_um'], c['m9_strap_pitch_um'], c['m9_strap_spacing_um']])} \\",
        f"  pin_groups {tcl_list([(e, l, tcl_list(p), s, t) for e, l, p, s, t in plan.pin_groups()])} \\",
        "]",
    ]
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=("a", "b"), required=True)
    parser.add_argument("--config", type=Path, default=FLOW_DIR / "floorplan.toml")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    config = tomllib.loads(args.config.read_text())
    plan = Floorplan(config)
    write(plan, args.revision, args.out)
    x0, y0, x1, y1 = plan.core(args.revision)
    free = (x1 - x0) * (y1 - y0) - plan.macro_count * plan.macro_w * plan.macro_h
    print(f"floorplan rev{args.revision}: die {plan.die_width(args.revision):.3f} x {plan.die_height:.3f} um, "
          f"core {x1 - x0:.3f} x {y1 - y0:.3f} um, planned utilization "
          f"{(plan.cell_area + plan.tap_area) / free:.3f} from {plan.cell_area:.0f} um2 ({config['cell_area_source']})")


if __name__ == "__main__":
    main()
