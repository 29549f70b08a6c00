#!/usr/bin/env python3
"""Check the staging SRAM's SS and FF views against its typical view (specification 5.7).

1. The factors: derived again here, by a text scan of the kit's SEQ libraries that
   shares no code with the generator: the largest SS/TT and the smallest FF/TT ratio
   of the first entry of cell_rise and cell_fall in the rising_edge and falling_edge
   arcs of every DFF* and SDF* cell, over the flavours RVT, LVT, SLVT and SRAM.
   They must equal the factors file's to 1e-4.
2. Each corner view, parsed: every group and attribute equals the typical view's,
   except the values of cell_rise, cell_fall, rise_transition and fall_transition,
   which equal the typical value x the corner's delay factor, the setup and hold
   constraints' values (x the check factor: the SS factor at SS, 1 at FF) and the
   clock pins' min_period (x the delay factor), each to 1e-4 ns.

Usage: check_sram_corner_view.py TT_VIEW KIT_NLDM_DIR SS_VIEW FF_VIEW FACTORS
Exit status 0 when every item passes, 1 otherwise.
"""

import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_groups as lg  # noqa: E402

TOL = 1e-4


def scan_ratios(nldm):
    """Text scan: {(flavour, cell, pin, related, table, n): first value} a corner."""
    ss_max, ff_min, n = 0.0, 10.0, 0
    for flavour in ('RVT', 'LVT', 'SLVT', 'SRAM'):
        firsts = {}
        for corner in ('TT', 'SS', 'FF'):
            (path,) = glob.glob(os.path.join(nldm, 'asap7sc7p5t_SEQ_%s_%s_nldm_*.lib' % (flavour, corner)))
            text = open(path).read()
            vals, cell, pin, rel, typ = {}, None, None, None, None
            for m in re.finditer(r'\bcell\s*\(\s*"?(\w+?)(?:_ASAP7_75t_\w+)?"?\s*\)'
                                 r'|\bpin\s*\(\s*"?(\w+)"?\s*\)'
                                 r'|\brelated_pin\s*:\s*"?(\w+)"?'
                                 r'|\btiming_type\s*:\s*"?(\w+)"?'
                                 r'|\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\\?\s*"\s*([-0-9.eE+]+)',
                                 text):
                if m.group(1):
                    cell, pin = m.group(1), None
                elif m.group(2):
                    pin = m.group(2)
                elif m.group(3):
                    rel = m.group(3)
                elif m.group(4):
                    typ = m.group(4)
                elif cell and cell.startswith(('DFF', 'SDF')) and typ in ('rising_edge', 'falling_edge'):
                    key = (cell, pin, rel, m.group(5))
                    vals[key] = float(m.group(6))
            firsts[corner] = vals
        for key, t in firsts['TT'].items():
            n += 1
            ss_max = max(ss_max, firsts['SS'][key] / t)
            ff_min = min(ff_min, firsts['FF'][key] / t)
    return ss_max, ff_min, n


def numbers(value):
    if isinstance(value, tuple):
        value = ','.join(value)
    return [float(x) for x in re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', value)]


def compare(tt, view, delay, check, path, errors):
    """Walk both groups in step; record each difference not explained by the factors."""
    if (tt.kind, tt.args) != (view.kind, view.args) or len(tt.groups) != len(view.groups) \
            or [n for n, _ in tt.attrs] != [n for n, _ in view.attrs]:
        errors.append('%s: structure differs' % path)
        return 0
    checked = 0
    timing_type = None
    for name, value in tt.attrs:
        if name == 'timing_type':
            timing_type = lg._norm(value)
    for (name, value), (_, vvalue) in zip(tt.attrs, view.attrs):
        factor = None
        if name == 'values' and tt.kind in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition'):
            factor = delay
        elif name == 'values' and tt.kind in ('rise_constraint', 'fall_constraint'):
            factor = check
        elif name == 'min_period':
            factor = delay
        if factor is None:
            if lg._norm(value) != lg._norm(vvalue):
                errors.append('%s/%s: %s against %s' % (path, name, vvalue, value))
            continue
        a, b = numbers(value), numbers(vvalue)
        if len(a) != len(b) or any(abs(x * factor - y) > TOL for x, y in zip(a, b)):
            errors.append('%s/%s: %s, expected %s x %.4f' % (path, name, vvalue, value, factor))
        checked += len(a)
    for g, vg in zip(tt.groups, view.groups):
        checked += compare(g, vg, delay, check, '%s/%s(%s)' % (path, g.kind, ','.join(g.args)), errors)
    return checked


def main(argv):
    if len(argv) != 6:
        raise SystemExit(__doc__)
    tt_path, nldm, ss_path, ff_path, factors_path = argv[1:]
    errors = []
    factors = {}
    for line in open(factors_path):
        m = re.match(r'(SS|FF) delay ([0-9.]+) check ([0-9.]+) ', line)
        if m:
            factors[m.group(1)] = (float(m.group(2)), float(m.group(3)))
    if set(factors) != {'SS', 'FF'}:
        errors.append('factors file %s: SS and FF lines not found' % factors_path)
    else:
        ss_max, ff_min, n = scan_ratios(nldm)
        if n == 0:
            errors.append('no flip-flop clock-to-output arcs found in %s' % nldm)
        expect = {'SS': (ss_max, ss_max), 'FF': (ff_min, 1.0)}
        for c in ('SS', 'FF'):
            for what, got, want in zip(('delay', 'check'), factors[c], expect[c]):
                if abs(got - want) > TOL:
                    errors.append('%s %s factor %.4f, the kit gives %.4f' % (c, what, got, want))
        print('check_sram_corner_view: %d kit arcs scanned: SS x %.4f, FF x %.4f' % (n, ss_max, ff_min))
        tt = lg.library(open(tt_path).read())
        for c, path in (('SS', ss_path), ('FF', ff_path)):
            n_errors = len(errors)
            checked = compare(tt, lg.library(open(path).read()), factors[c][0], factors[c][1], 'library', errors)
            print('check_sram_corner_view: %s view %s: %d scaled numbers checked, %d differences'
                  % (c, path, checked, len(errors) - n_errors))
            if checked == 0:
                errors.append('%s view: no scaled number checked' % c)
    for e in errors[:20]:
        print('check_sram_corner_view: FAIL: %s' % e)
    if errors:
        print('check_sram_corner_view: FAIL: %d items' % len(errors))
        return 1
    print('check_sram_corner_view: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
