#!/usr/bin/env python3
"""SRAM access power in the workload window"""

import argparse
import json
import os
import re
import statistics
import sys
import tomllib

LEVELS = (
    ('rxa_carrier', 'RM_IHPSG13_2P_256x32_c2_bm_bist', 'rxa_top'),
    ('rxa_top', 'RM_IHPSG13_1P_256x64_c2_bm_bist', 'rxa_top'),
    ('rxa_top_b1k', 'RM_IHPSG13_1P_1024x64_c2_bm_bist', 'rxa_top_b1k'),
)
CORNER = 'typ_1p20V_25C'

# Accesses per second and instance that the bank schedule and the sample rates give
SCHEDULE = {
    'RM_IHPSG13_2P_256x32_c2_bm_bist': (61.44e6, 61.44e6),
    'RM_IHPSG13_1P_256x64_c2_bm_bist': (3.84e6, 3.84e6),
    'RM_IHPSG13_1P_1024x64_c2_bm_bist': (15.36e6, 15.36e6),
}


def fail(message):
    print('sram access power: ' + message, file=sys.stderr)
    sys.exit(1)


def power_window(report, folder):
    """(start, end) in ns of the activity that the run's power analysis averaged"""
    notes = report['checks'].get('power', {}).get('notes', [])
    for note in notes:
        found = re.match(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's", note)
        if found:
            return float(found[1]), float(found[2])
    fail('%s: the power analysis averaged the whole workload run, and the derivation needs the '
         'bench\'s workload window ([power] from_ns and to_ns)' % folder)


def parse_liberty(path):
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S).replace('\\\n', ' ')
    # The kit's files leave out the semicolon after some attributes, so end each at its line.
    text = re.sub(r'^(\s*\w+\s*:[^;{}\n]*?)\s*$', r'\1 ;', text, flags=re.M)
    tokens = re.findall(r'"[^"]*"|[A-Za-z_!][\w.]*(?:\[[\d:]+\])?|-?[\d.]+(?:e-?\d+)?|[{}();:,]', text)
    position = 0

    def group():
        nonlocal position
        node = {'attrs': {}, 'groups': []}
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == '}':
                return node
            if tokens[position] == ':':
                position += 1
                values = []
                while tokens[position] != ';':
                    values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                node['attrs'][token] = ' '.join(values)
            elif tokens[position] == '(':
                position += 1
                arguments = []
                while tokens[position] != ')':
                    if tokens[position] != ',':
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == '{':
                    position += 1
                    child = group()
                    child['type'] = token
                    child['args'] = arguments
                    node['groups'].append(child)
                else:
                    node['attrs'].setdefault(token, []).append(arguments)
                    if position < len(tokens) and tokens[position] == ';':
                        position += 1
        return node

    library = group()['groups'][0]
    return next(child for child in library['groups'] if child['type'] == 'cell')


def pins_of(node):
    for child in node['groups']:
        if child['type'] == 'pin':
            yield child
        elif child['type'] == 'bus':
            yield from pins_of(child)


def bits(name):
    found = re.match(r'(\w+)\[(\d+):(\d+)\]$', name)
    if not found:
        return [name]
    high, low = int(found[2]), int(found[3])
    return ['%s[%d]' % (found[1], bit) for bit in range(min(high, low), max(high, low) + 1)]


def input_energies(cell):
    """{pin: [(when or None, pJ per toggle, rise and fall averaged)]} of the scalar internal power groups."""
    energies = {}
    for pin in pins_of(cell):
        for group in pin['groups']:
            if group['type'] != 'internal_power' or 'related_pin' in group['attrs']:
                continue
            values = [float(table['attrs']['values'][0][0]) for table in group['groups']
                      if table['type'] in ('rise_power', 'fall_power') and len(table['attrs']['values'][0]) == 1]
            if not values:
                continue
            for name in bits(pin['args'][0]):
                energies.setdefault(name, []).append((group['attrs'].get('when'), sum(values) / len(values)))
    return energies


def clock_states(energies, port):
    """{(MEN, WEN, REN): pJ per rising edge} of the port's clock pin."""
    states = {}
    for when, energy in energies['%s_CLK' % port]:
        literals = [literal.strip() for literal in when.split('&')]
        state = tuple(('%s_%s' % (port, name)) in literals for name in ('MEN', 'WEN', 'REN'))
        states[state] = 2 * energy
    return states


def read_activity(path, instance):
    prefix = instance.replace('/', '.') + '.'
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as lines:
        for line in lines:
            if not line.startswith('set "::so::activity(' + prefix[:8]):
                continue
            found = pattern.match(line)
            if found and found[1].startswith(prefix):
                activity[found[1][len(prefix):].replace('\\', '')] = (float(found[2]), float(found[3]))
    return activity


def duty(when, activity):
    """Probability of a product of pin literals, each pin taken alone, as the analysis weighs it."""
    probability = 1.0
    for literal in when.replace(' ', '').split('&'):
        high = activity.get(literal.lstrip('!'), (0.0, 0.0))[1]
        probability *= 1.0 - high if literal.startswith('!') else high
    return probability


def analysis_power(energies, activity):
    """(clock-pin W, other pins' W) of one instance's internal power, by the analysis's weighing."""
    clock, other = 0.0, 0.0
    for pin, groups in energies.items():
        if pin not in activity:
            continue
        density = activity[pin][0]
        for when, energy in groups:
            watts = energy * 1e-12 * (duty(when, activity) if when else 1.0) * density
            if re.fullmatch(r'[AB]_CLK', pin):
                clock += watts
            else:
                other += watts
    return clock, other


def read_counts(path):
    text = open(path).read()
    if not re.search(r'^BENCH PASS$', text, re.M):
        fail('%s has no BENCH PASS' % path)
    start = re.search(r'^FIGURE workload_start_ns (\d+)$', text, re.M)
    end = re.search(r'^FIGURE workload_end_ns (\d+)$', text, re.M)
    if not start or not end:
        fail('%s has no workload window' % path)
    counts = {}
    for found in re.finditer(r'^ACCESS rxa_tb\.dut\.(\S+)\.u_access_count_([ab]) at ([\d.]+) ns: (.*)$', text, re.M):
        numbers = dict((key, int(value)) for key, value in re.findall(r'(\w+) (\d+)', found[4]))
        numbers['run_ns'] = float(found[3])
        counts[(found[1].replace('.', '/'), found[2].upper())] = numbers
    if not counts:
        fail('%s has no access counts' % path)
    return counts, float(start[1]), float(end[1])


def number(value, digits):
    return '{:,.{}f}'.format(value, digits)


def table(header, rows):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append('   * - ' + row[0])
        lines.extend('     - ' + cell for cell in row[1:])
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--counts', required=True, help='folder with the counting runs rxa_top.log and rxa_top_b1k.log')
    parser.add_argument('--signoff', required=True, help='folder with the sign-off runs of the three levels')
    parser.add_argument('--configs', default='signoff', help='folder with the sign-off configurations')
    parser.add_argument('--kit', default=os.path.expandvars('$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib'))
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    runs = {}
    for top in ('rxa_top', 'rxa_top_b1k'):
        print('sram access power: counts of %s' % top)
        runs[top] = read_counts(os.path.join(options.counts, top + '.log'))

    cells, energies = {}, {}
    for level, macro, _ in LEVELS:
        path = os.path.join(options.kit, '%s_%s.lib' % (macro, CORNER))
        print('sram access power: Liberty of %s' % macro)
        cells[macro] = parse_liberty(path)
        energies[macro] = input_energies(cells[macro])

    results = {}
    for level, macro, top in LEVELS:
        folder = os.path.join(options.signoff, level)
        print('sram access power: sign-off run of %s in %s' % (level, folder))
        report = json.load(open(os.path.join(folder, 'report.json')))
        figures = {name: entry['value'] for name, entry in report['checks']['power']['figures'].items()}
        analysed = power_window(report, folder)
        instances = []
        with open(os.path.join(folder, 'power', 'instances.tsv')) as rows:
            for row in rows:
                fields = row.rstrip('\n').split('\t')
                if fields[1] == macro:
                    instances.append((fields[0], float(fields[2]), float(fields[5])))
        if not instances:
            fail('%s has no instance of %s' % (folder, macro))
        ports = ('A', 'B') if '_2P_' in macro else ('A',)
        states = {port: clock_states(energies[macro], port) for port in ports}
        write_pj = states['A'][(True, True, False)]
        read_pj = states[ports[-1]][(True, False, True)]
        counts, window_start, window_end = runs[top]
        rows = []
        for instance, internal_w, total_w in instances:
            activity = read_activity(os.path.join(folder, 'activity', 'activity.tcl'), instance)
            clock_w, other_w = analysis_power(energies[macro], activity)
            # Take the instance's internal power apart as the analysis does, and stop where it does not add up.
            if abs(clock_w + other_w - internal_w) > 0.005 * internal_w:
                fail('%s %s: the clock pins and the other pins give %.4f mW, the analysis %.4f mW'
                     % (level, instance, (clock_w + other_w) * 1e3, internal_w * 1e3))
            # The wrappers tie MEN to the write or read enable of each port, so each enable's duty is that of its access.
            edges = activity['A_CLK'][0] / 2
            writes = activity['A_WEN'][1] * edges
            read_port = ports[-1]
            reads = activity['%s_REN' % read_port][1] * activity['%s_CLK' % read_port][0] / 2
            derived_w = (writes * write_pj + reads * read_pj) * 1e-12
            # The same instance in the counting run, found by its path below the partition or the top
            suffix = instance if level != 'rxa_carrier' else None
            matches = [key for key in counts if (key[0] == suffix if suffix else key[0].endswith('/' + instance))]
            if not matches:
                fail('the counting run of %s has no %s' % (top, instance))
            window_ns = window_end - window_start
            window_writes = sum(counts[key]['window_writes'] for key in matches) / (len(matches) / len(ports))
            window_reads = sum(counts[key]['window_reads'] for key in matches) / (len(matches) / len(ports))
            window_w = (window_writes * write_pj + window_reads * read_pj) * 1e-12 / (window_ns * 1e-9)
            rows.append({'instance': instance, 'writes': writes, 'reads': reads, 'derived': derived_w,
                         'clock': clock_w, 'total': total_w, 'missing': derived_w - clock_w,
                         'window_writes': window_writes / (window_ns * 1e-9), 'window_reads': window_reads / (window_ns * 1e-9),
                         'window': window_w})

        # Hold both the analysis's window and the counting run's window to the schedule's rates
        scheduled_writes, scheduled_reads = SCHEDULE[macro]
        for row in rows:
            for kind, scheduled, source in (('writes', scheduled_writes, 'the analysis\'s activity'),
                                            ('reads', scheduled_reads, 'the analysis\'s activity'),
                                            ('window_writes', scheduled_writes, 'the counting run'),
                                            ('window_reads', scheduled_reads, 'the counting run')):
                if abs(row[kind] - scheduled) > 0.001 * scheduled:
                    fail('%s %s: %.4f M %s a second in the window of %s, the schedule gives %.4f M'
                         % (level, row['instance'], row[kind] / 1e6, kind.split('_')[-1], source, scheduled / 1e6))
        results[level] = {'macro': macro, 'rows': rows, 'write_pj': write_pj, 'read_pj': read_pj, 'figures': figures,
                          'window': (window_start, window_end), 'analysed': analysed, 'states': states}
        missing = [row['missing'] * 1e3 for row in rows]
        print('sram access power: %s %s, %d instances, %.4f mW left out on average (%.4f to %.4f)'
              % (level, macro, len(rows), statistics.mean(missing), min(missing), max(missing)))

    # Compare each configuration's window and macro_mw with what the derivation rests on
    mismatched = []
    for level, macro, _ in LEVELS:
        wanted = round(statistics.mean(row['missing'] for row in results[level]['rows']) * 1e3, 3)
        power = tomllib.load(open(os.path.join(options.configs, '%s.toml' % level), 'rb')).get('power', {})
        configured = power.get('macro_mw', {}).get(macro)
        results[level]['wanted'] = wanted
        results[level]['configured'] = configured
        if (power.get('from_ns'), power.get('to_ns')) != ('workload_start_ns', 'workload_end_ns'):
            mismatched.append('%s does not average the bench\'s workload window' % level)
        if configured != wanted:
            mismatched.append('%s sets %s for %s, the derivation gives %s' % (level, configured, macro, wanted))

    write_document(options.out, results)
    print('sram access power: wrote %s' % options.out)
    if mismatched:
        fail('; '.join(mismatched))
    print('sram access power: every configuration holds its derived macro_mw')


def write_document(path, results):
    text = []
    add = text.append
    add('.. Generated by scripts/sram_access_power.py from the counting runs of')
    add('   tests/benches/sram_access_count.sv and the last sign-off runs of the three levels. Do not')
    add('   edit. Regenerate after a sign-off run of every level with make sram-access.')
    add('')

    add(table(['Macro (typical Liberty)', 'Write (pJ)', 'Read (pJ)', 'WEN and REN together (pJ)',
               'WEN or REN without MEN (pJ)'],
              [['``%s``' % results[level]['macro'], number(results[level]['write_pj'], 2), number(results[level]['read_pj'], 2),
                number(results[level]['states']['A'][(True, True, True)], 2),
                '%s to %s' % (number(min(energy for state, energy in results[level]['states']['A'].items()
                                         if not state[0] and energy), 2),
                              number(max(energy for state, energy in results[level]['states']['A'].items()
                                         if not state[0]), 2))]
               for level, _, _ in LEVELS]))
    add('')

    for level, macro, _ in LEVELS:
        result = results[level]
        start, end = result['analysed']
        add('``%s`` at %s, workload window of the sign-off run, %s to %s us (the analysis\'s basis):'
            % (macro, level, number(start / 1e3, 3), number(end / 1e3, 3)))
        add('')
        rows = []
        for row in result['rows']:
            rows.append(['``%s``' % row['instance'], number(row['writes'] / 1e6, 3), number(row['reads'] / 1e6, 3),
                         number(row['derived'] * 1e3, 4), number(row['clock'] * 1e3, 4), number(row['total'] * 1e3, 4),
                         number(row['missing'] * 1e3, 4)])
        add(table(['Instance', 'Writes (M/s)', 'Reads (M/s)', 'Access power (mW)', 'Analysis, clock pins (mW)',
                   'Analysis, instance (mW)', 'Left out (mW)'], rows))
        add('')

    add('Per macro, the mean of the instances is what the configuration adds to each:')
    add('')
    rows = []
    for level, macro, _ in LEVELS:
        missing = [row['missing'] * 1e3 for row in results[level]['rows']]
        rows.append([level, '``%s``' % macro, str(len(missing)), number(statistics.mean(missing), 4),
                     '%s to %s' % (number(min(missing), 4), number(max(missing), 4)), number(results[level]['wanted'], 3)])
    add(table(['Level', 'Macro', 'Instances', 'Left out, mean (mW)', 'Spread (mW)', '``macro_mw``'], rows))
    add('')

    add('The counting runs in the bench\'s workload window, against the analysis\'s activity:')
    add('')
    rows = []
    for level, macro, _ in LEVELS:
        result = results[level]
        start, end = result['window']
        window = [row['window'] * 1e3 for row in result['rows']]
        counted = sum(row['window_writes'] + row['window_reads'] for row in result['rows'])
        analysed = sum(row['writes'] + row['reads'] for row in result['rows'])
        rows.append([level, '%s to %s' % (number(start / 1e3, 3), number(end / 1e3, 3)),
                     number(statistics.mean(row['window_writes'] for row in result['rows']) / 1e6, 2),
                     number(statistics.mean(row['window_reads'] for row in result['rows']) / 1e6, 2),
                     number(statistics.mean(window), 4), number(sum(window), 3),
                     '%+.2f%%' % (100 * (counted - analysed) / analysed)])
    add(table(['Level', 'Counting window (us)', 'Writes per instance (M/s)', 'Reads per instance (M/s)',
               'Access power per instance (mW)', 'All instances (mW)',
               'Accesses, counting run against the analysis\'s activity'], rows))
    with open(path, 'w') as out:
        out.write('\n'.join(text).rstrip() + '\n')


if __name__ == '__main__':
    main()
