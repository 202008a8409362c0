# Hand-off GDS of the top

import argparse
import collections
import shutil
import sys

import klayout.db as db


def read(path):
    print(f"gds: reading {path}", flush=True)
    layout = db.Layout()
    layout.read(path)
    return layout


def cell_content(layout, cell):
    """The cell's shapes by layer and its instances, each counted, in terms that do not depend on the layout."""
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, str(shape))] += 1
    instances = collections.Counter()
    for instance in cell.each_inst():
        instances[(instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a),
                   str(instance.b))] += 1
    return shapes, instances


def differences(top, group, name, known):
    """The cells of the partition's hierarchy whose content in the top differs from the partition's own."""
    source = group.cell(group.cell_by_name(name))
    names = [name] + sorted(group.cell(index).name for index in source.called_cells())
    found = []
    for cell_name in names:
        if not top.has_cell(cell_name):
            found.append(f"{cell_name} is missing")
            continue
        mine = cell_content(top, top.cell(top.cell_by_name(cell_name)))
        if cell_name not in known:
            known[cell_name] = cell_content(group, group.cell(group.cell_by_name(cell_name)))
        theirs = known[cell_name]
        if mine == theirs:
            continue
        doubled = {key: 2 * count for key, count in theirs[0].items()}
        if mine[0] == doubled and mine[1] == theirs[1]:
            found.append(f"{cell_name} holds each shape twice")
        else:
            found.append(f"{cell_name} differs")
    return names, found


def main():
    parser = argparse.ArgumentParser(description="Copy the top's GDS, or merge the partition's layout into it")
    parser.add_argument("--top", required=True, help="the top's GDS")
    parser.add_argument("--group", required=True, help="the partition's GDS")
    parser.add_argument("--cell", required=True, help="the partition's cell name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Compare the partition's cells in the top with the partition's own GDS
    top = read(args.top)
    group = read(args.group)
    if not group.has_cell(args.cell):
        sys.exit(f"gds: {args.group} holds no cell {args.cell}")
    known = {}
    names, found = differences(top, group, args.cell, known)
    if not found:
        print(f"gds: the top holds {args.cell} and its {len(names) - 1} cells as the partition's GDS does, copied")
        shutil.copyfile(args.top, args.out)
        return
    print(f"gds: {len(found)} of {len(names)} cells of {args.cell} in the top differ from the partition's GDS, "
          f"first {'; '.join(found[:3])}")

    # Merge the partition's layout over its cells
    # Reading the partition's GDS into the top with cells overwritten replaces the partition and each library
    # cell that both levels use with one copy, and leaves the top's own cells alone.
    top_cell = top.top_cell()
    before = cell_content(top, top_cell)
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    top.read(args.group, options)
    names, found = differences(top, group, args.cell, known)
    if found:
        sys.exit(f"gds: after the merge {len(found)} cells still differ, first {'; '.join(found[:3])}")
    if len(top.top_cells()) != 1 or top.top_cell().name != top_cell.name or cell_content(top, top.top_cell()) != before:
        sys.exit(f"gds: the merge changed the top cell {top_cell.name}")
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    top.write(args.out, save)
    print(f"gds: merged {args.cell} and its {len(names) - 1} cells from {args.group}, wrote {args.out}")


if __name__ == "__main__":
    main()
