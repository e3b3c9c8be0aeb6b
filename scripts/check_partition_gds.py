#!/usr/bin/env python3
# ============================================================================
# check_partition_gds.py: partition cells in both tops against their GDS
# ============================================================================

import argparse
import collections
import multiprocessing
import sys
from decimal import Decimal
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db

TOPS = ("A", "B")

# Filled before the workers fork, which share them
SUBTREES = {}
DBU = None
DECIMALS = 3


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
class Subtree:
    def __init__(self, layout, cell):
        self.layout = layout
        self.cell = cell
        self.indexes = [cell.cell_index()] + list(cell.called_cells())
        self.names = {layout.cell(index).name for index in self.indexes}
        self.instances = sum(layout.cell(index).child_instances() for index in self.indexes)
        self.layers = {}
        for index in layout.layer_indexes():
            if not cell.bbox(index).empty():
                info = layout.get_info(index)
                self.layers[(info.layer, info.datatype)] = index

        # Flat placements of each cell under the partition cell, from which
        # the flat counts are taken. count() of a region on a recursive
        # iterator counts a child's shapes over all its instances in the
        # layout, not only those under the iterator's cell.
        self.placed = {cell.cell_index(): 1}
        for index in layout.each_cell_top_down():
            if index in self.placed:
                for instance in layout.cell(index).each_inst():
                    child = instance.cell_index
                    self.placed[child] = self.placed.get(child, 0) + self.placed[index] * instance.size()

    def flat_counts(self, key):
        polygons = texts = 0
        index = self.layers.get(key)
        if index is None:
            return 0, 0
        for cell_index, times in self.placed.items():
            shapes = self.layout.cell(cell_index).shapes(index)
            if shapes.is_empty():
                continue
            found = sum(1 for _ in shapes.each(db.Shapes.STexts))
            texts += times * found
            polygons += times * (shapes.size() - found)
        return polygons, texts

    def flat(self, key):
        index = self.layers.get(key)
        if index is None:
            region, texts = db.Region(), set()
        else:
            region = db.Region(self.cell.begin_shapes_rec(index))
            iterator = self.cell.begin_shapes_rec(index)
            iterator.shape_flags = db.Shapes.STexts
            texts = {str(text.to_dtype(DBU)) for text in db.Texts(iterator).each()}
        region.merged_semantics = False
        return region, texts

    def cell_contents(self, name):
        cell = self.layout.cell(name)
        instances, shapes = collections.Counter(), collections.Counter()
        for instance in cell.each_inst():
            array = instance.cell_inst
            key = (self.layout.cell(array.cell_index).name, str(array.cplx_trans))
            if array.is_regular_array():
                key += (str(array.a), str(array.b), array.na, array.nb)
            instances[key] += 1
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            for shape in cell.shapes(index).each():
                shapes[(info.layer, info.datatype, str(shape))] += 1
        return instances, shapes


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def place(trans):
    orientation = str(trans.s_trans()).split()[0] + (f"*{trans.mag:g}" if trans.is_mag() else "")
    x, y = (f"{value * DBU:.{DECIMALS}f}".rstrip("0").rstrip(".") for value in (trans.disp.x, trans.disp.y))
    return f"{x},{y} {orientation}"


def first(items, count=3):
    items = sorted(str(item) for item in items)
    return " ".join(items[:count]) + (" ..." if len(items) > count else "")


# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------
def compare_tree(task):
    _, name = task
    labels = [label for label in ("own",) + TOPS if (label, name) in SUBTREES]
    compared = [("own", label) for label in TOPS if label in labels] + ([TOPS] if set(TOPS) <= set(labels) else [])
    results = {pair: dict(only_a=0, only_b=0, examples_a=[], examples_b=[], changed=[], repeated={}, cells=0)
               for pair in compared}
    try:
        # One cell at a time, each side read once
        names = set.union(*(SUBTREES[(label, name)].names for label in labels))
        for cell_name in sorted(names):
            contents = {label: SUBTREES[(label, name)].cell_contents(cell_name) for label in labels
                        if cell_name in SUBTREES[(label, name)].names}
            for pair, result in results.items():
                if pair[0] in contents and pair[1] in contents:
                    compare_cell(cell_name, contents[pair[0]], contents[pair[1]], result)
    except Exception as error:
        return task, f"{type(error).__name__}: {error}"
    return task, results


def compare_cell(cell_name, contents_a, contents_b, result):
    (instances_a, shapes_a), (instances_b, shapes_b) = contents_a, contents_b
    result["cells"] += 1
    for side, difference in (("a", instances_a - instances_b), ("b", instances_b - instances_a)):
        for key, count in difference.items():
            result[f"only_{side}"] += count
            if len(result[f"examples_{side}"]) < 2:
                result[f"examples_{side}"].append(f"{cell_name}/{key[0]}@{place(db.ICplxTrans.from_s(key[1]))}")
    if shapes_a == shapes_b:
        return
    if set(shapes_a) == set(shapes_b):
        result["repeated"][cell_name] = {shapes_b[key] / shapes_a[key] for key in shapes_a}
    else:
        result["changed"].append((cell_name, len(set(shapes_a) - set(shapes_b)), len(set(shapes_b) - set(shapes_a))))


def tree_lines(name, label_a, label_b, result):
    where_a = "the partition GDS" if label_a == "own" else label_a
    head = f"{name} {label_b}" if label_a == "own" else f"{name} {label_a} and {label_b}"
    tree_a, tree_b = SUBTREES[(label_a, name)], SUBTREES[(label_b, name)]
    lines = []

    only_a, only_b = tree_a.names - tree_b.names, tree_b.names - tree_a.names
    lines.append((not only_a and not only_b,
                  f"{head} cells: {len(tree_a.names)} in {where_a}, {len(tree_b.names)} in {label_b}"
                  + (f", {first(only_a)} only in {where_a}" if only_a else "")
                  + (f", {first(only_b)} only in {label_b}" if only_b else "")))

    counts = f"{tree_a.instances} in {where_a}, {tree_b.instances} in {label_b}"
    if result["only_a"] or result["only_b"]:
        lines.append((False, f"{head} instances: {counts}, {result['only_a']} only in {where_a} "
                             f"({first(result['examples_a'], 2)}), {result['only_b']} only in {label_b} "
                             f"({first(result['examples_b'], 2)})"))
    else:
        lines.append((True, f"{head} instances: {counts}, the same masters, transformations and counts"))

    changed, repeated, total = result["changed"], result["repeated"], result["cells"]
    if changed:
        details = "; ".join(f"{cell} ({only_a} shapes only in {where_a}, {only_b} only in {label_b})"
                            for cell, only_a, only_b in changed[:3])
        lines.append((False, f"{head} cell shapes: {len(changed)} of {total} cells differ: {details}"
                             + (" ..." if len(changed) > 3 else "")))
    if repeated:
        factors = " or ".join(f"{factor:g}" for factor in sorted(set().union(*repeated.values())))
        lines.append((False, f"{head} cell shapes: {len(repeated)} of {total} cells hold each of their shapes "
                             f"{factors} times as often as {where_a}: {first(repeated)}"))
    if not changed and not repeated:
        lines.append((True, f"{head} cell shapes: {total} cells, the same shapes in each"))
    return lines


# ----------------------------------------------------------------------------
# Flat layers
# ----------------------------------------------------------------------------
def compare_layer(task):
    _, name, key = task
    results = []
    try:
        own = SUBTREES[("own", name)]
        own_region, own_texts = own.flat(key)
        for label in TOPS:
            copy = SUBTREES.get((label, name))
            if copy is None:
                continue
            copy_region, copy_texts = copy.flat(key)

            # Against an empty region the result is the lazy input itself,
            # whose count() would be the layout-wide one
            missing = own_region.not_in(copy_region).flatten()
            extra = copy_region.not_in(own_region).flatten()
            results.append(dict(label=label, own=own.flat_counts(key), copy=copy.flat_counts(key),
                                missing=missing.count(), extra=extra.count(),
                                missing_texts=len(own_texts - copy_texts), extra_texts=len(copy_texts - own_texts),
                                example=example(missing, extra, own_texts ^ copy_texts)))
    except Exception as error:
        return task, f"{type(error).__name__}: {error}"
    return task, results


def example(missing, extra, texts):
    found = []
    for side, region in (("partition GDS", missing), ("copy", extra)):
        for polygon in region.each():
            found.append(f"{side} {polygon.to_dtype(DBU)}")
            break
    return "; ".join(found) or min(texts, default="")


def layer_lines(name, key, results):
    layer = f"{key[0]}/{key[1]}"
    if isinstance(results, str):
        return [(False, f"{name} {layer}: not compared, {results}")]
    lines = []
    for result in results:
        (own_polygons, own_texts), (copy_polygons, copy_texts) = result["own"], result["copy"]
        head = f"{name} {result['label']} {layer}:"
        if result["missing"] or result["extra"] or result["missing_texts"] or result["extra_texts"]:
            lines.append((False, f"{head} {result['missing']} polygons and {result['missing_texts']} texts only "
                                 f"in the partition GDS, {result['extra']} and {result['extra_texts']} only in "
                                 f"{result['label']}, first {result['example']}"))
        else:
            note = ("" if (own_polygons, own_texts) == (copy_polygons, copy_texts)
                    else f", {result['label']} holds {copy_polygons} and {copy_texts} with repeats")
            lines.append((True, f"{head} {own_polygons} polygons and {own_texts} texts, the same sets{note}"))
    return lines


def run_task(task):
    return compare_tree(task) if task[0] == "tree" else compare_layer(task)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def pairs(values, option):
    found = {}
    for value in values:
        name, _, text = value.partition("=")
        if not name or not text:
            sys.exit(f"{option} {value}: expected NAME=VALUE")
        found[name] = text
    return found


def main():
    global DBU, DECIMALS
    parser = argparse.ArgumentParser()
    parser.add_argument("--a", required=True, help="revision A's merged GDS")
    parser.add_argument("--b", required=True, help="revision B's merged GDS")
    parser.add_argument("--top", default="csu_top")
    parser.add_argument("--part", action="append", required=True, help="NAME=GDS of a signed-off partition")
    parser.add_argument("--copies", action="append", default=[], help="NAME=N placements of the partition")
    parser.add_argument("--jobs", type=int, default=2, help="worker processes")
    args = parser.parse_args()

    parts = pairs(args.part, "--part")
    copies = {name: int(value) for name, value in pairs(args.copies, "--copies").items()}
    missing_copies = sorted(set(parts) - set(copies))
    if missing_copies:
        sys.exit(f"--copies: no count for {' '.join(missing_copies)}")

    failures = 0

    def report(ok, text):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'}  {text}", flush=True)
        failures += not ok

    # Files
    files = dict(zip(TOPS, (args.a, args.b)))
    files.update(parts)
    layouts = {}
    for label, path in files.items():
        try:
            layouts[label] = read(path)
        except Exception as error:
            report(False, f"read {label}: {path}: {error}")
            continue
        layout = layouts[label]
        report(True, f"read {label}: {path}, {layout.cells()} cells, {len(layout.layer_indexes())} layers")
    if len(layouts) != len(files):
        print(f"{failures} failed")
        sys.exit(1)
    units = {layout.dbu for layout in layouts.values()}
    report(len(units) == 1, f"database unit: {' '.join(f'{unit:g}' for unit in sorted(units))} um")
    if len(units) != 1:
        print(f"{failures} failed")
        sys.exit(1)
    DBU = units.pop()
    DECIMALS = max(0, -Decimal(repr(DBU)).as_tuple().exponent)

    tops = {}
    for label in TOPS:
        top = layouts[label].cell(args.top)
        if top is None or top.parent_cells():
            report(False, f"{label}: no top cell {args.top}")
        else:
            tops[label] = top

    # Placements and subtrees
    for name in parts:
        own = layouts[name].cell(name)
        if own is None:
            report(False, f"{name}: no cell {name} in {parts[name]}")
            continue
        SUBTREES[("own", name)] = Subtree(layouts[name], own)
        if not SUBTREES[("own", name)].layers:
            report(False, f"{name}: no shapes on any layer in {parts[name]}")

        places = {}
        for label, top in tops.items():
            cell = layouts[label].cell(name)
            if cell is None:
                report(False, f"{name} {label}: no cell {name}")
                continue
            parents = {layouts[label].cell(index).name for index in cell.each_parent_cell()}
            if parents != {args.top}:
                report(False, f"{name} {label}: placed in {' '.join(sorted(parents)) or 'no cell'}, "
                              f"not in {args.top} alone")
            places[label] = sorted(place(trans) for instance in top.each_inst()
                                   if instance.cell_index == cell.cell_index()
                                   for trans in instance.cell_inst.each_cplx_trans())
            SUBTREES[(label, name)] = Subtree(layouts[label], cell)
            if not SUBTREES[(label, name)].layers:
                report(False, f"{name} {label}: no shapes on any layer")
        if len(places) == len(TOPS):
            counts = [len(places[label]) for label in TOPS]
            report(places["A"] == places["B"] and counts == [copies[name]] * len(TOPS),
                   f"{name} placements: {counts[0]} in A, {counts[1]} in B, {copies[name]} expected, "
                   f"{'the same' if places['A'] == places['B'] else 'different'} places: "
                   f"{'; '.join(places['A'])} | {'; '.join(places['B'])}")

    # Hierarchy of each copy against the partition GDS and of A against B,
    # then every layer flattened into the partition cell, largest first
    tasks = []
    for name in parts:
        if ("own", name) not in SUBTREES:
            continue
        tasks.append(("tree", name))
        keys = set(SUBTREES[("own", name)].layers)
        for label in TOPS:
            keys |= set(SUBTREES[(label, name)].layers) if (label, name) in SUBTREES else set()
        tasks += [("layer", name, key) for key in keys]

    def size(task):
        if task[0] == "tree":
            return SUBTREES[("own", task[1])].instances * 12
        return sum(SUBTREES[("own", task[1])].flat_counts(task[2]))

    # A worker that dies, for want of memory say, breaks the pool and is
    # reported, where a plain pool would wait for it forever
    done = {}
    try:
        with ProcessPoolExecutor(max(1, args.jobs), mp_context=multiprocessing.get_context("fork")) as pool:
            done = dict(pool.map(run_task, sorted(tasks, key=size, reverse=True)))
    except BrokenProcessPool as error:
        report(False, f"hierarchy and layers: not compared, {error}")

    for task in sorted(task for task in done if task[0] == "tree"):
        if isinstance(done[task], str):
            report(False, f"{task[1]}: hierarchy not compared, {done[task]}")
            continue
        for pair, result in done[task].items():
            for ok, text in tree_lines(task[1], *pair, result):
                report(ok, text)
    for task in sorted(task for task in done if task[0] == "layer"):
        for ok, text in layer_lines(*task[1:], done[task]):
            report(ok, text)

    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
