#!/usr/bin/env python3
"""Draws the routed GDS as a small PNG for the README (KLayout's Python module)."""

import argparse

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--height", type=int, default=500)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(args.gds, 0)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, args.height)


if __name__ == "__main__":
    main()
