#!/usr/bin/env python3
"""Power budget table of the integration notes"""

import argparse
import json
import os
import re
import sys

PARTITION = 'rxa_carrier'
TOPS = ('rxa_top', 'rxa_top_b1k')
WINDOW_NOTE = re.compile(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's")
PARTITION_NOTE = re.compile(r'each %s counts with the ([\d.]+) mW of its own run' % PARTITION)
ROWS = ('clock tree', 'registers', 'logic', 'SRAM macros, as the analysis weighs them',
        'SRAM access that the analysis leaves out', 'total', 'leakage, included above')


def fail(message):
    print('power budget: ' + message, file=sys.stderr)
    sys.exit(1)


def read_level(folder, level):
    path = os.path.join(folder, level, 'report.json')
    if not os.path.isfile(path):
        fail('%s is missing' % path)
    report = json.load(open(path))
    power = report.get('checks', {}).get('power')
    if not power or power.get('status') != 'pass':
        fail('%s has no passed power check' % path)
    figures = {name: entry['value'] for name, entry in power['figures'].items()}
    window, partition = None, None
    for note in power.get('notes', []):
        found = WINDOW_NOTE.search(note)
        if found:
            window = (float(found[1]), float(found[2]))
        found = PARTITION_NOTE.search(note)
        if found:
            partition = float(found[1])
    sram, partitions = 0.0, 0
    with open(os.path.join(folder, level, 'power', 'instances.tsv')) as rows:
        next(rows)
        for row in rows:
            fields = row.rstrip('\n').split('\t')
            if fields[1].startswith('RM_'):
                sram += float(fields[5]) * 1e3
            elif fields[1] == PARTITION:
                partitions += 1
    return {'figures': figures, 'window': window, 'partition_mw': partition, 'sram': sram,
            'partitions': partitions, 'folder': os.path.join(folder, level)}


def kinds(run, partition_mw):
    figures = run['figures']
    access = figures['macro_power_mw'] - run['sram'] - run['partitions'] * partition_mw
    own = {'clock tree': figures['clock_power_mw'], 'registers': figures['sequential_power_mw'],
           'logic': figures['combinational_power_mw'], 'SRAM macros, as the analysis weighs them': run['sram'],
           'SRAM access that the analysis leaves out': access,
           'total': figures['power_mw'] - run['partitions'] * partition_mw,
           'leakage, included above': figures['leakage_power_mw']}
    parts = sum(value for name, value in own.items() if name not in ('total', 'leakage, included above'))
    if abs(parts - own['total']) > 1e-6 * max(1.0, own['total']):
        fail('%s: the kinds add up to %.4f mW, power_mw less the partitions gives %.4f mW'
             % (run['folder'], parts, own['total']))
    return own


def budget(folder):
    """Kinds of each level's own cells and of each top as a block"""
    carrier = read_level(folder, PARTITION)
    partition_mw = carrier['figures']['power_mw']
    columns = [('``rxa_carrier``, each', kinds(carrier, 0.0))]
    windows = {PARTITION: carrier['window']}
    for level in TOPS:
        top = read_level(folder, level)
        windows[level] = top['window']
        if top['partition_mw'] is None or abs(top['partition_mw'] - partition_mw) > 0.0051:
            fail('%s counted each partition at %s mW, the partition run in %s draws %.4f mW'
                 % (top['folder'], top['partition_mw'], folder, partition_mw))
        own = kinds(top, partition_mw)
        block = {name: value + top['partitions'] * columns[0][1][name] for name, value in own.items()}
        columns += [('``%s``, own cells' % level, own), ('``%s``, block' % level, block)]
    if len(set(windows.values())) != 1:
        fail('the runs in %s average different windows: %s' % (folder, windows))
    return columns, carrier['window']


def table(title, columns):
    lines = ['.. list-table:: %s' % title, '   :header-rows: 1', '', '   * - Kind (mW)']
    lines += ['     - %s' % name for name, _ in columns]
    for row in ROWS:
        lines.append('   * - %s' % row)
        lines += ['     - %.3f' % values[row] for _, values in columns]
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--window', action='append', default=[], metavar='LABEL=FOLDER',
                        help='runs of one set of layouts over the bench\'s workload window')
    parser.add_argument('--whole', action='append', default=[], metavar='LABEL=FOLDER',
                        help='runs of one set of layouts over the whole workload run')
    parser.add_argument('--pending', action='append', default=[], metavar='LABEL',
                        help='a set of layouts whose window runs are still to come')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    shown = ['python3 scripts/power_budget.py']
    for option in ('window', 'whole', 'pending'):
        for value in getattr(options, option):
            shown.append('--%s "%s"' % (option, value))
    shown.append('--out %s' % options.out)
    text = ['.. Generated by scripts/power_budget.py from the sign-off reports named below. Do not edit.',
            '   Regenerate with:', '', '   ' + ' \\\n     '.join(shown), '']
    for option, basis in (('window', True), ('whole', False)):
        for entry in getattr(options, option):
            label, _, folder = entry.partition('=')
            if not folder:
                fail('cannot read --%s %s' % (option, entry))
            print('power budget: %s from %s' % (label, folder))
            columns, window = budget(folder)
            if basis and window is None:
                fail('%s averages the whole workload run, not the bench\'s workload window' % folder)
            if not basis and window is not None:
                fail('%s averages a window, not the whole workload run' % folder)
            span = ('the bench\'s workload window, %.3f to %.3f us' % (window[0] / 1e3, window[1] / 1e3)
                    if basis else 'the whole workload run')
            text.append(table('Over %s, %s' % (span, label), columns))
    for label in options.pending:
        text.append('The %s have no window runs yet. Their table takes this place once they do, from the '
                    'same command with their runs as ``--window``.\n' % label)
    with open(options.out, 'w') as out:
        out.write('\n'.join(text).rstrip() + '\n')
    print('power budget: wrote %s' % options.out)


if __name__ == '__main__':
    main()
