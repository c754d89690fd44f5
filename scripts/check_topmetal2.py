# ----------------------------------------------------------------
# check_topmetal2.py    No TopMetal2 in the block, and TM2.bR
# ----------------------------------------------------------------

import sys

import klayout.db as db

TOPMETAL2 = 134
DRAWING   = 0
INDUCTOR  = 27

# Rule TM2.bR of the kit, in um
WIDE_WIDTH    = 5.0
WIDE_SPACE    = 5.0
PARALLEL_RUN  = 50.0


def result(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    return ok


def main(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        result(False, "top cell", f"{len(tops)} top cells in {path}")
        return 1
    top = tops[0]
    dbu = layout.dbu

    # Shapes on every datatype of the layer
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index))
        if count:
            counts[info.datatype] = count
    checks = [result(not counts, "TopMetal2 shapes",
                     "none in " + top.name if not counts else
                     ", ".join(f"{n} on {TOPMETAL2}/{d}" for d, n in sorted(counts.items())))]

    # Spacing of wide lines
    drawing = layout.find_layer(TOPMETAL2, DRAWING)
    lines = db.Region(top.begin_shapes_rec(drawing)) if drawing is not None else db.Region()
    lines.merge()
    inductor = layout.find_layer(INDUCTOR, 0)
    outside = lines - db.Region(top.begin_shapes_rec(inductor)) if inductor is not None else lines

    # Sizing down and up by half the width keeps only the parts wider than
    # 5 um, as the kit's deck does. The projection limit is exclusive, so
    # one grid step is added to make the run strictly longer than 50 um.
    # Shielding is off, because the edges of each wide part coincide with
    # its own line and would otherwise hide the neighbour.
    half = round(WIDE_WIDTH / 2 / dbu)
    wide = outside.sized(-half).sized(half)
    errors = lines.separation_check(wide, round(WIDE_SPACE / dbu), False, db.Region.Euclidian,
                                    None, round(PARALLEL_RUN / dbu) + 1, None, False)
    if errors.is_empty():
        detail = f"{lines.count()} lines, {wide.count()} wider than {WIDE_WIDTH} um, none closer than {WIDE_SPACE} um"
    else:
        places = []
        for pair in list(errors.each())[:5]:
            box = pair.bbox()
            places.append(f"{pair.distance() * dbu:.2f} um at ({box.left * dbu:.1f}, {box.bottom * dbu:.1f})")
        detail = f"{errors.count()} edge pairs closer than {WIDE_SPACE} um, first " + "; ".join(places)
    checks.append(result(errors.is_empty(), "TM2.bR", detail))

    passed = sum(checks)
    print(f"{passed} passed, {len(checks) - passed} failed")
    return 0 if passed == len(checks) else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_topmetal2.py LAYOUT.gds")
    sys.exit(main(sys.argv[1]))
