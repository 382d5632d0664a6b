#!/usr/bin/env python3
"""Picture of a placed or routed layout."""

import argparse
import os
import subprocess
import sys
import tempfile

SIZE_LIMIT = 300 * 1024


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition's abstract")
    parser.add_argument("--width", type=int, default=700, help="pixels")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2"
    )
    lefs = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(platform, "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    ] + args.lef

    with tempfile.TemporaryDirectory() as work:
        raw = os.path.join(work, "raw.png")
        script = os.path.join(work, "image.tcl")
        with open(script, "w") as stream:
            for lef in lefs:
                stream.write("read_lef {%s}\n" % lef)
            stream.write("read_def {%s}\n" % args.def_file)
            # leave the supply straps out, they hide the cells
            stream.write(
                "save_image -width %d -display_option {Nets/Power false} "
                "-display_option {Nets/Ground false} {%s}\n" % (args.width, raw)
            )
        print("layout_image: drawing %s" % args.def_file, flush=True)
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
        result = subprocess.run(
            ["openroad", "-no_splash", "-exit", script],
            env=environment,
            stdout=subprocess.PIPE,
            stderr=subprocess.STDOUT,
            text=True,
            timeout=600,
        )
        if result.returncode != 0 or not os.path.exists(raw):
            print(result.stdout[-3000:])
            print("layout_image: FAIL, no picture was drawn")
            return 1

        # reduce to a small palette to keep the picture light
        print("layout_image: reducing to %s" % args.png_file, flush=True)
        subprocess.run(["convert", raw, "-colors", "48", "PNG8:" + args.png_file], check=True, timeout=120)

    size = os.path.getsize(args.png_file)
    if size > SIZE_LIMIT:
        print("layout_image: FAIL, %s holds %d bytes, over %d" % (args.png_file, size, SIZE_LIMIT))
        return 1
    print("layout_image: %s, %d bytes" % (args.png_file, size))
    return 0


if __name__ == "__main__":
    sys.exit(main())
