#!/usr/bin/env python3
"""Power record of a sign-off run"""

import argparse
import collections
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
import tempfile
import textwrap
import tomllib

PARTITION = 'rxa_carrier'
TOPS = ('rxa_top', 'rxa_top_b1k')
GATE_CELL = 'sg13g2_slgcp_1'
KINDS = ('clock tree', 'registers', 'logic', 'SRAM macros', 'SRAM access', 'partitions')
LAUNCH_MUX = '/u_launch_clk_mux/u_cell'
WINDOW_NOTE = re.compile(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)")
PARTITION_NOTE = re.compile(r'each %s counts with the ([\d.]+) mW of its own run' % PARTITION)
TREE_KINDS = ('buffer', 'balance/delay', 'inverter', 'clock gate', 'mux')

# Dump the routed database in OpenROAD's Python, since the standard library has no odb reader.
DUMP = r'''
import sys, odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
with open(sys.argv[2], 'w') as out:
    for inst in block.getInsts():
        pins = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ('POWER', 'GROUND'):
                continue
            pins.append('%s=%s=%s' % (iterm.getMTerm().getName(), iterm.getIoType()[0], net.getName()))
        out.write('I\t%s\t%s\t%s\n' % (inst.getName(), inst.getMaster().getName(), ' '.join(pins)))
    for bterm in block.getBTerms():
        net = bterm.getNet()
        out.write('P\t%s\t%s\t%s\n' % (bterm.getName(), bterm.getIoType()[0], net.getName() if net else ''))
'''


def say(message):
    print(message, file=sys.stderr, flush=True)


def plain(name):
    return name.replace('\\', '')


def run_openroad(script, arguments, log):
    if script.endswith('.py'):
        command = ['openroad', '-python', '-no_splash', '-exit', script] + arguments
    else:
        command = ['openroad', '-no_splash', '-no_init', '-threads', '1', '-exit', script]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, 'w') as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        raise SystemExit('openroad failed on %s (see %s):\n%s' % (script, log, result.stdout[-2000:]))
    return result.stdout


# Run inputs

def read_report(folder):
    with open(os.path.join(folder, 'report.json')) as handle:
        return json.load(handle)


def read_instances(folder):
    instances = {}
    with open(os.path.join(folder, 'power', 'instances.tsv')) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:2] != ['instance', 'cell']:
            raise SystemExit('power/instances.tsv has an unknown header: %s' % header)
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            internal, switching, leakage, total = (float(value) for value in fields[2:6])
            instances[fields[0]] = {'cell': fields[1], 'internal': internal, 'switching': switching,
                                    'leakage': leakage, 'total': total}
    return instances


def read_activity(folder):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(os.path.join(folder, 'activity', 'activity.tcl')) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise SystemExit('%s/activity/activity.tcl sets no activity' % folder)
    return activity


def read_power_groups(folder):
    groups = {'sequential': set(), 'clock': set()}
    with open(os.path.join(folder, 'power', 'clocks.log')) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == 'GROUP':
                groups[fields[1]].add(fields[2])
    return groups


def read_clocks(folder):
    clocks = {}
    generated = {}
    create = re.compile(r'create_clock -name (\S+) -period (\S+) .*\[get_ports \{(\S+)\}\]')
    derive = re.compile(r'create_generated_clock -name (\S+) -source .* -divide_by (\d+) '
                        r'\[get_(pins|ports) \{(\S+)\}\]')
    with open(os.path.join(folder, 'power', 'mode.sdc')) as handle:
        for line in handle:
            match = create.search(line)
            if match:
                clocks[match.group(1)] = {'port': match.group(3), 'period': float(match.group(2))}
                continue
            match = derive.search(line)
            if match:
                generated[match.group(1)] = {'kind': match.group(3), 'object': match.group(4),
                                             'divide': int(match.group(2))}
    if not clocks:
        raise SystemExit('%s/power/mode.sdc creates no clock' % folder)
    return clocks, generated


def tcl_list(path, variable):
    with open(path) as handle:
        match = re.search(r'set ::so::%s \[list (.*)\]' % variable, handle.read())
    if not match:
        raise SystemExit('%s sets no ::so::%s' % (path, variable))
    return re.findall(r'"([^"]*)"', match.group(1))


def read_layout(folder, scratch):
    database = os.path.join(folder, 'layout', 'final.odb')
    dump = os.path.join(scratch, 'layout.dump')
    script = os.path.join(scratch, 'dump_layout.py')
    with open(script, 'w') as handle:
        handle.write(DUMP)
    run_openroad(script, [database, dump], os.path.join(scratch, 'dump_layout.log'))
    cells = {}
    ports = {}
    with open(dump) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'I':
                pins = []
                for entry in fields[3].split(' ') if fields[3] else []:
                    pin, direction, net = entry.split('=', 2)
                    pins.append((pin, direction, plain(net)))
                cells[plain(fields[1])] = {'cell': fields[2], 'pins': pins}
            elif fields[0] == 'P':
                ports[fields[1]] = (fields[2], plain(fields[3]))
    return cells, ports


# Cell classes

def is_register(cell):
    return cell.startswith(('sg13g2_sdf', 'sg13g2_df', 'sg13g2_dl'))


def is_latch(cell):
    return cell.startswith('sg13g2_dl') and not cell.startswith('sg13g2_dlygate')


def clock_pin(cell):
    return 'GATE_N' if cell.startswith('sg13g2_dllrq') else 'GATE' if is_latch(cell) else 'CLK'


def instance_kind(name, cell, tree):
    if cell == PARTITION:
        return 'partitions'
    if cell.startswith('RM_'):
        return 'SRAM macros'
    if name in tree and tree[name]['kind'] != 'divider':
        return 'clock tree'
    if is_register(cell) and not cell.startswith('sg13g2_dlygate'):
        return 'registers'
    return 'logic'


def tree_kind(name, cell):
    if cell.startswith(('sg13g2_slgcp', 'sg13g2_lgcp')):
        return 'clock gate'
    if cell.startswith('sg13g2_mux'):
        return 'mux'
    if cell.startswith('sg13g2_inv'):
        return 'inverter'
    base = name.rsplit('/', 1)[-1]
    if cell.startswith('sg13g2_dlygate') or re.search(r'balance|delay|pad|hook', base):
        return 'balance/delay'
    if cell.startswith('sg13g2_buf'):
        return 'buffer'
    return 'logic'


# Netlist

class Design:
    def __init__(self, cells, ports):
        self.cells = cells
        self.ports = ports
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in cells.items():
            for pin, direction, net in cell['pins']:
                if direction == 'O':
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        for port, (direction, net) in ports.items():
            if direction == 'I':
                self.drivers[net] = (None, port)
            else:
                self.sinks[net].append((None, port))

    def outputs(self, name):
        return [net for pin, direction, net in self.cells[name]['pins'] if direction == 'O']


# Clock tree trace

def trace_clocks(design, clocks, generated, activity):
    """Walk each clock from its port through buffers, gates and selected mux inputs to clock pins"""
    renamed = {}
    for clock, entry in generated.items():
        if entry['kind'] == 'pins':
            renamed[entry['object'].rsplit('/', 1)[0]] = clock
    dividers = {}
    for instance, clock in renamed.items():
        for pin, direction, net in design.cells[instance]['pins']:
            driver = design.drivers.get(net)
            if direction == 'I' and driver and driver[0] and is_register(design.cells[driver[0]]['cell']):
                dividers[driver[0]] = clock

    tree = {}
    endpoints = {}
    queue = collections.deque()
    for clock, entry in clocks.items():
        net = design.ports.get(entry['port'], (None, None))[1]
        if net:
            queue.append((net, clock, 0, None, False))
    seen = set()
    while queue:
        net, clock, level, parent, divided = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        inverted = bool(parent) and tree[parent]['inverted']
        for name, pin in design.sinks.get(net, []):
            # Follow a divider's output only into clock muxes, since it also feeds the divider's own logic.
            if divided and (name is None or not design.cells[name]['cell'].startswith('sg13g2_mux')):
                continue
            endpoint = {'clock': clock, 'level': level, 'net': net, 'parent': parent, 'inverted': inverted}
            if name is None:
                endpoints[('port', pin)] = endpoint
                continue
            cell = design.cells[name]['cell']
            if cell == PARTITION or cell.startswith('RM_'):
                endpoints[(name, pin)] = endpoint
                continue
            if is_register(cell) and not cell.startswith('sg13g2_dlygate'):
                if pin == clock_pin(cell):
                    endpoints[(name, pin)] = endpoint
                    if name in dividers:
                        tree[name] = {'clock': clock, 'level': level + 1, 'kind': 'divider', 'cell': cell,
                                      'parent': parent, 'inverted': False}
                        for output in design.outputs(name):
                            queue.append((output, dividers[name], level + 1, name, True))
                continue
            kind = tree_kind(name, cell)
            if kind == 'clock gate' and pin != 'CLK':
                continue
            if kind == 'mux':
                select = activity.get('%s.S' % name.replace('/', '.'))
                if pin != ('A1' if select and select[1] > 0.5 else 'A0'):
                    continue
            if name in tree:
                continue
            output_clock = renamed.get(name, clock)
            tree[name] = {'clock': output_clock, 'level': level + 1, 'kind': kind, 'cell': cell, 'parent': parent,
                          'inverted': inverted != (kind == 'inverter')}
            for output in design.outputs(name):
                queue.append((output, output_clock, level + 1, name, False))
    return tree, endpoints


# Units

def unit_of(name):
    return name.split('/', 1)[0] if '/' in name else None


def family_of(unit):
    return re.sub(r'\d+', '*', unit)


def group_of(name):
    base = re.sub(r'(\[\d+\])+$', '', name.split('$', 1)[0])
    return re.sub(r'\[\d+\]', '[*]', base)


def tree_units(tree, endpoints):
    """Give each tree cell the unit of the clock pins below it, or None where it feeds several"""
    below = collections.defaultdict(set)
    for (name, _), entry in endpoints.items():
        unit = unit_of(name) if name != 'port' else None
        cell = entry['parent']
        while cell is not None:
            if unit in below[cell]:
                break
            below[cell].add(unit)
            cell = tree[cell]['parent']
    return {name: (next(iter(units)) if len(units) == 1 else None) for name, units in below.items()}


# Power engine probes

PROBE = r'''
foreach lef $lefs { read_lef $lef }
read_liberty $liberty
read_verilog probe.v
link_design probe
create_clock -name probe_clock -period 10 [get_ports clk]
set_input_transition $slew [all_inputs]
foreach {instance rate duty gate_rate gate_duty load} $cases {
    sta::set_power_input_port_activity [get_ports clk] $rate 0.5
    sta::set_power_input_port_activity [get_ports zero] 0 0
    if {$gate_duty ne "-"} {
        sta::set_power_input_port_activity [get_ports g_$instance] $gate_rate $gate_duty
        set_load $load [get_ports q_$instance]
    }
    puts "PROBE $instance [sta::instance_power [get_cells $instance] [sta::cmd_scene]]"
}
'''


def probe_power(folder, scratch, registers, gates, slew, liberty=None):
    """Power of idle registers and of clock gates from the sign-off's engine and typical Liberty"""
    liberty = liberty or tcl_list(os.path.join(folder, 'power', 'power.tcl'), 'libs')[0]
    lefs = tcl_list(os.path.join(folder, 'layout', 'export.tcl'), 'lefs')[:2]
    ports = ['clk', 'zero']
    lines = []
    cases = []
    for index, cell in enumerate(registers):
        name = 'register_%d' % index
        ports.append('q_' + name)
        pin = clock_pin(cell)
        data = ', '.join('.%s(zero)' % other for other in ('D', 'SCD', 'SCE') if cell.startswith('sg13g2_sdf'))
        if cell.startswith('sg13g2_dllrq'):
            data = '.D(zero)'
        lines.append(' %s %s (.%s(clk), .RESET_B(one), %s, .Q(q_%s));' % (cell, name, pin, data, name))
        cases.append((name, 2e8, 0.5, 0, '-', 0))
    for index, (rate, share, load) in enumerate(gates):
        name = 'gate_%d' % index
        ports += ['g_' + name, 'q_' + name]
        lines.append(' %s %s (.CLK(clk), .GATE(g_%s), .SCE(zero), .GCLK(q_%s));' % (GATE_CELL, name, name, name))
        cases.append((name, rate, 0.5, rate * share * (1 - share), share, load))
    with open(os.path.join(scratch, 'probe.v'), 'w') as handle:
        inputs = [port for port in ports if not port.startswith('q_')]
        outputs = [port for port in ports if port.startswith('q_')]
        handle.write('module probe (%s);\n' % ', '.join(ports))
        handle.write(' input %s;\n output %s;\n wire one;\n' % (', '.join(inputs), ', '.join(outputs)))
        handle.write(' sg13g2_tiehi tie (.L_HI(one));\n')
        handle.write('\n'.join(lines) + '\nendmodule\n')
    with open(os.path.join(scratch, 'probe.tcl'), 'w') as handle:
        handle.write('set lefs {%s}\nset liberty {%s}\nset slew %g\n' % (' '.join(lefs), liberty, slew))
        handle.write('set cases {%s}\n' % ' '.join('%s %g %g %g %s %g' % case for case in cases))
        handle.write('cd %s\n' % scratch + PROBE)
    output = run_openroad(os.path.join(scratch, 'probe.tcl'), [], os.path.join(scratch, 'probe.log'))
    measured = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] == 'PROBE':
            measured[fields[1]] = [float(value) for value in fields[2:]]
    if len(measured) != len(cases):
        raise SystemExit('the power probe measured %d of %d cells' % (len(measured), len(cases)))
    register_energy = {cell: measured['register_%d' % index][0] / 1e8 for index, cell in enumerate(registers)}
    if not gates:
        return register_energy, [], liberty
    gate_power = [measured['gate_%d' % index][0] + measured['gate_%d' % index][2] for index in range(len(gates))]
    return register_energy, gate_power, liberty


def liberty_capacitance(liberty, cell, pin):
    with open(liberty) as handle:
        text = handle.read()
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    match = re.compile(r'pin\s*\(\s*"?%s"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.eE+-]+)' % pin).search(text, start.end())
    return float(match.group(1)) * 1e-12


def liberty_block(text, start):
    depth = 0
    for index in range(text.index('{', start), len(text)):
        depth += {'{': 1, '}': -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    raise SystemExit('unbalanced braces in the Liberty')


def liberty_clock_energy(liberty, cell, slew):
    """Rise plus fall energy of a register's clock pin, in J, from its table without a condition and from the others"""
    with open(liberty) as handle:
        text = handle.read()
    body = liberty_block(text, re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text).start())
    pin = liberty_block(body, re.search(r'\bpin\s*\(\s*"?CLK"?\s*\)', body).start())
    default = None
    conditional = []
    for match in re.finditer(r'internal_power\s*\(\s*\)', pin):
        group = liberty_block(pin, match.start())
        energy = 0.0
        for kind in ('rise_power', 'fall_power'):
            table = liberty_block(group, re.search(kind, group).start())
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
            values = [float(value) for value in re.search(r'values\s*\(\s*\\?\s*"([^"]*)"', table).group(1).split(',')]
            if index:
                axis = [float(value) for value in index.group(1).split(',')]
                energy += min(zip(axis, values), key=lambda pair: abs(pair[0] - slew))[1]
            else:
                energy += values[0]
        if 'when' in group:
            conditional.append(energy * 1e-12)
        else:
            default = energy * 1e-12
    return default, conditional


def without_default_clock_table(liberty, cell, path):
    """Copy the Liberty without the clock pin's internal power table that has no condition"""
    with open(liberty) as handle:
        text = handle.read()
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text).start()
    body = liberty_block(text, start)
    pin_start = re.search(r'\bpin\s*\(\s*"?CLK"?\s*\)', body).start()
    pin = liberty_block(body, pin_start)
    kept = pin
    for match in re.finditer(r'internal_power\s*\(\s*\)', pin):
        group = liberty_block(pin, match.start())
        if 'when' not in group:
            kept = kept.replace(group, '', 1)
    with open(path, 'w') as handle:
        handle.write(text[:start] + body[:pin_start] + kept + body[pin_start + len(pin):] + text[start + len(body):])
    return path


def liberty_voltage(liberty):
    with open(liberty) as handle:
        return float(re.search(r'nom_voltage\s*:\s*([\d.]+)', handle.read()).group(1))


# Analysis of one level

def analyse(folder, scratch):
    report = read_report(folder)
    level = report.get('name') or report.get('top')
    basis = power_basis(report, folder)
    say('%s: reading power, activity and constraints' % level)
    instances = read_instances(folder)
    activity = read_activity(folder)
    power_groups = read_power_groups(folder)
    clocks, generated = read_clocks(folder)
    say('%s: reading the routed database' % level)
    cells, ports = read_layout(folder, scratch)
    design = Design(cells, ports)
    missing = [name for name in instances if name not in cells]
    if missing:
        raise SystemExit('%s: %d instances of instances.tsv are not in final.odb, such as %s'
                         % (level, len(missing), missing[0]))
    say('%s: tracing %d clocks from their ports' % (level, len(clocks)))
    tree, endpoints = trace_clocks(design, clocks, generated, activity)
    owners = tree_units(tree, endpoints)

    registers = []
    for name, power in instances.items():
        cell = power['cell']
        if instance_kind(name, cell, tree) != 'registers':
            continue
        dotted = name.replace('/', '.')
        clock_rate = activity.get('%s.%s' % (dotted, clock_pin(cell)))
        output = activity.get('%s.Q' % dotted)
        endpoint = endpoints.get((name, clock_pin(cell)))
        if clock_rate is None or output is None:
            raise SystemExit('%s: no activity on the clock pin or Q of %s' % (level, name))
        if endpoint is None:
            raise SystemExit('%s: the clock trace did not reach %s' % (level, name))
        frequency = clock_rate[0] / 2
        registers.append({'name': name, 'cell': cell, 'unit': unit_of(name) or '(top level)',
                          'group': group_of(name), 'leaf': endpoint['net'],
                          'clock': endpoint['clock'] + (' fall' if endpoint['inverted'] else ''),
                          'depth': endpoint['level'], 'frequency': frequency, 'q_rate': output[0],
                          'load': output[0] / frequency if frequency else 0.0,
                          'internal': power['internal'], 'total': power['total']})
    return {'level': level, 'folder': folder, 'report': report, 'figures': report['figures'], 'basis': basis,
            'instances': instances, 'activity': activity, 'power_groups': power_groups, 'clocks': clocks,
            'generated': generated, 'design': design, 'tree': tree, 'endpoints': endpoints,
            'owners': owners, 'registers': registers, 'scratch': scratch}


def power_basis(report, folder):
    """Window of the averaged activity, or None for the whole run, and the partition figure that a top took"""
    power = report.get('checks', {}).get('power')
    if not power or power.get('status') != 'pass':
        raise SystemExit('%s: report.json has no passed power check' % folder)
    window, partition, run_end = None, None, None
    for note in power.get('notes', []):
        match = WINDOW_NOTE.search(note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
            run_end = float(match.group(3))
        match = PARTITION_NOTE.search(note)
        if match:
            partition = float(match.group(1))
    return {'window': window, 'partition_mw': partition, 'run_ns': report['figures']['workload_ns'],
            'run_end_ns': run_end or report['figures']['workload_ns']}


def sram_access(data, partition_power, configs):
    """Share the power that the configuration adds to the SRAMs, as the report's power_mw holds it"""
    instances = data['instances']
    srams = sorted(name for name, power in instances.items() if power['cell'].startswith('RM_'))
    partitions = sum(1 for power in instances.values() if power['cell'] == PARTITION)
    own = sum(power['total'] for power in instances.values())
    added = data['figures']['power_mw'] / 1e3 - own - partitions * partition_power
    if partitions:
        taken = data['basis']['partition_mw']
        if taken is None or abs(taken - partition_power * 1e3) > 0.0051:
            raise SystemExit('%s: the top counted each partition with %s mW, its partition run draws %.4f mW'
                             % (data['level'], taken, partition_power * 1e3))
    if not srams:
        raise SystemExit('%s has no SRAM instance' % data['level'])
    each = added / len(srams)
    if configs:
        path = os.path.join(configs, '%s.toml' % data['level'])
        with open(path, 'rb') as handle:
            configured = tomllib.load(handle).get('power', {}).get('macro_mw', {})
        wanted = sum(configured.get(instances[name]['cell'], 0.0) for name in srams) / 1e3
        if abs(wanted - added) > 1e-6:
            raise SystemExit('%s: the run adds %.4f mW to its SRAMs, %s adds %.4f mW'
                             % (data['level'], added * 1e3, path, wanted * 1e3))
    data['access'] = {name: each for name in srams}
    data['partition_power'] = partition_power if partitions else 0.0
    data['partitions'] = partitions


def register_groups(data):
    design = data['design']
    instances = data['instances']
    registers = [entry for entry in data['registers'] if not is_latch(entry['cell'])]

    # Share each leaf net's switching power evenly among its sinks
    leaf_share = {}
    for net in {entry['leaf'] for entry in registers}:
        driver = design.drivers.get(net)
        sinks = len(design.sinks.get(net, []))
        leaf_share[net] = 0.0
        if driver and driver[0] and sinks:
            leaf_share[net] = instances[driver[0]]['switching'] / len(design.outputs(driver[0])) / sinks

    table = collections.OrderedDict()
    for entry in registers:
        table.setdefault((entry['unit'], entry['group'], entry['clock']), []).append(entry)
    rows = []
    for (unit, group, clock), members in table.items():
        loads = [entry['load'] for entry in members]
        rows.append({'unit': unit, 'group': group, 'clock': clock, 'members': members, 'count': len(members),
                     'power': sum(entry['total'] for entry in members),
                     'mean': sum(loads) / len(loads), 'max': max(loads),
                     'frequency': statistics.median(entry['frequency'] for entry in members),
                     'leaf_power': sum(leaf_share[entry['leaf']] for entry in members)})

    # Measure idle registers and one gate per group with the sign-off's engine
    cells = sorted({entry['cell'] for entry in registers})
    pin_capacitance = {cell: liberty_capacitance(tcl_list(os.path.join(data['folder'], 'power', 'power.tcl'),
                                                          'libs')[0], cell, 'CLK') for cell in cells}
    gates = [(2 * row['frequency'], row['max'], sum(pin_capacitance[entry['cell']] for entry in row['members']))
             for row in rows]
    say('%s: measuring %d registers and %d clock gates' % (data['level'], len(cells), len(gates)))
    probed, gate_power, liberty = probe_power(data['folder'], data['scratch'], cells, gates, 0.1)
    voltage = liberty_voltage(liberty)
    gate_capacitance = liberty_capacitance(liberty, GATE_CELL, 'CLK')

    # Take each cell's clock energy from its idle registers in the run where there are some
    energy = {}
    for cell in cells:
        idle = [entry['internal'] / entry['frequency'] for entry in registers
                if entry['cell'] == cell and entry['q_rate'] == 0 and entry['frequency'] > 0]
        energy[cell] = (statistics.median(idle), len(idle)) if idle else (probed[cell], 0)
    for row, gate in zip(rows, gate_power):
        # Open the gate in every cycle that any bit loads, so the busiest bit sets the share.
        opened = row['max']
        clock_power = sum(min(energy[entry['cell']][0] * entry['frequency'], entry['internal'])
                          for entry in row['members'])
        row['clock_saving'] = clock_power * (1 - opened)
        row['net_saving'] = row['leaf_power'] * (1 - opened)
        row['gate_cost'] = gate + 0.5 * gate_capacitance * voltage ** 2 * 2 * row['frequency']
        row['saving'] = row['clock_saving'] + row['net_saving'] - row['gate_cost']
    rows.sort(key=lambda row: -row['saving'])
    # Measure an idle register again without the clock pin's unconditional table
    reference = 'sg13g2_sdfrbpq_1'
    copy = without_default_clock_table(liberty, reference, os.path.join(data['scratch'], 'probe_copy.lib'))
    stripped, _, _ = probe_power(data['folder'], data['scratch'], [reference], [], 0.1, copy)
    method = {'energy': energy, 'probed': probed, 'liberty': liberty, 'voltage': voltage,
              'stripped': (reference, probed.get(reference), stripped[reference]),
              'clock_pin': {cell: liberty_clock_energy(liberty, cell, 0.1) for cell in cells},
              'gate_capacitance': gate_capacitance,
              'latches': len(data['registers']) - len(registers)}
    return rows, method


# Report text

def number(value, digits=2):
    return '{:,.{}f}'.format(value, digits)


def table(headers, rows, aligns=None):
    aligns = aligns or ['l'] + ['r'] * (len(headers) - 1)
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in cells)) if cells else len(headers[index])
              for index in range(len(headers))]
    rule = '  '.join('=' * width for width in widths)

    def line(values):
        return '  '.join(value.ljust(width) if align == 'l' else value.rjust(width)
                         for value, width, align in zip(values, widths, aligns)).rstrip()
    return '\n'.join([rule, line(headers), rule] + [line(row) for row in cells] + [rule])


def wrap(text, width=100):
    blocks = []
    for block in text.split('\n\n'):
        lines = block.split('\n')
        plain_text = not (lines[0].startswith((' ', '..')) or set(lines[0]) <= set('= ')
                          or len(lines) > 1 and set(lines[1]) <= set('=-~'))
        if plain_text:
            lines = [textwrap.fill(line, width, break_long_words=False, break_on_hyphens=False,
                                   subsequent_indent='  ' if line.startswith('- ') else '') for line in lines]
        blocks.append('\n'.join(lines))
    return '\n\n'.join(blocks)


def heading(text, mark):
    return '%s\n%s' % (text, mark * len(text))


def kind_power(data):
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, power in data['instances'].items():
        kind = instance_kind(name, power['cell'], data['tree'])
        entry = sums[kind]
        entry[0] += not re.search(r'fill|decap|tap', power['cell'])
        entry[1] += power['internal']
        entry[2] += power['switching']
        entry[3] += power['leakage']
        entry[4] += power['total']
    sums['SRAM access'][4] = sum(data['access'].values())
    sums['partitions'][0] = data['partitions']
    sums['partitions'][4] = data['partitions'] * data['partition_power']
    return sums


def unit_power(data, split_launch=False):
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    launch = data['launch_cells']
    for name, power in data['instances'].items():
        kind = instance_kind(name, power['cell'], data['tree'])
        # Give a bank its whole launch side, since the scan lockup latch at its end belongs to no unit.
        if name in launch:
            unit = launch[name]
            kind = 'clock tree, launch side' if split_launch else kind
        elif kind == 'clock tree':
            unit = data['owners'].get(name) or '(shared clock tree)'
        elif kind == 'partitions':
            unit = name
        else:
            unit = unit_of(name) or '(top level)'
        value = data['partition_power'] if kind == 'partitions' else power['total']
        units[unit][kind] += value
    for name, value in data['access'].items():
        units[unit_of(name) or '(top level)']['SRAM access'] += value
    return units


def unit_rows(units):
    families = collections.OrderedDict()
    for unit in sorted(units):
        families.setdefault(family_of(unit) if not unit.startswith('(') else unit, []).append(unit)
    rows = []
    for family, members in families.items():
        totals = [sum(units[unit].values()) for unit in members]
        kinds = [sum(units[unit][kind] for unit in members) for kind in KINDS]
        rows.append((family, len(members), kinds, sum(totals), min(totals), max(totals)))
    rows.sort(key=lambda row: -row[3])
    return [[family, count] + [number(value * 1e3, 2) if value else '' for value in kinds] +
            [number(total * 1e3, 2), number(low * 1e3, 2) if count > 1 else '', number(high * 1e3, 2) if count > 1 else '']
            for family, count, kinds, total, low, high in rows]


def largest_items(data):
    """The top's own power by unit family and kind, the launch side of the frame banks apart"""
    items = collections.defaultdict(lambda: [0.0, set()])
    for unit, kinds in unit_power(data, split_launch=True).items():
        family = family_of(unit) if not unit.startswith('(') else unit
        for kind, value in kinds.items():
            if kind == 'partitions':
                continue
            items[(family, kind)][0] += value
            items[(family, kind)][1].add(unit)
    return {key: (value, len(members)) for key, (value, members) in items.items()}


def group_families(rows):
    families = collections.OrderedDict()
    for row in rows:
        family = family_of(row['unit'])
        group = family + row['group'][len(row['unit']):] if row['group'].startswith(row['unit']) else row['group']
        families.setdefault((group, row['clock']), []).append(row)
    result = []
    for (group, clock), members in families.items():
        count = sum(row['count'] for row in members)
        result.append({'group': group, 'clock': clock, 'groups': len(members), 'count': count,
                       'power': sum(row['power'] for row in members),
                       'mean': sum(row['mean'] * row['count'] for row in members) / count,
                       'max': max(row['max'] for row in members),
                       'saving': sum(row['saving'] for row in members),
                       'clock_saving': sum(row['clock_saving'] for row in members),
                       'net_saving': sum(row['net_saving'] for row in members),
                       'gate_cost': sum(row['gate_cost'] for row in members)})
    result.sort(key=lambda row: -row['saving'])
    return result


# Launch side of the frame-bank wrappers

def launch_trees(data):
    """Each wrapper's launch mux with the tree below it, and the unit's own cells that feed it"""
    design = data['design']
    instances = data['instances']
    banks = []
    for mux in sorted(name for name in design.cells if name.endswith(LAUNCH_MUX)):
        unit = unit_of(mux)

        # Walk down from the mux to the clock pins of the input registers
        below, registers, latches = {mux}, [], []
        stack = [mux]
        while stack:
            name = stack.pop()
            for net in design.outputs(name):
                for sink, pin in design.sinks.get(net, []):
                    cell = design.cells[sink]['cell'] if sink else ''
                    if is_latch(cell):
                        latches.append(sink)
                    elif is_register(cell) and not cell.startswith('sg13g2_dlygate'):
                        registers.append(sink)
                    elif sink and sink not in below:
                        below.add(sink)
                        stack.append(sink)

        # Walk up through the unit's own buffers and inverter to the shared tree
        feed = set()
        stack = [mux]
        while stack:
            name = stack.pop()
            for pin, direction, net in design.cells[name]['pins']:
                if direction != 'I' or (name == mux and pin == 'S'):
                    continue
                driver = (design.drivers.get(net) or (None, None))[0]
                if (driver and driver.startswith(unit + '/') and driver not in feed
                        and tree_kind(driver, design.cells[driver]['cell']) in ('buffer', 'balance/delay', 'inverter')):
                    feed.add(driver)
                    stack.append(driver)

        # The macro mux's test input hangs on the same inverter through pads of its own
        beside = set()
        stack = [sink for name in feed for net in design.outputs(name) for sink, _ in design.sinks.get(net, [])
                 if sink and sink not in feed and sink not in below]
        while stack:
            name = stack.pop()
            if name in beside or tree_kind(name, design.cells[name]['cell']) not in ('buffer', 'balance/delay'):
                continue
            beside.add(name)
            stack.extend(sink for net in design.outputs(name) for sink, _ in design.sinks.get(net, []) if sink)

        def power(names):
            return sum(instances[name]['total'] for name in names if name in instances)
        banks.append({'unit': unit, 'feed': feed, 'below': below, 'beside': beside, 'registers': registers,
                      'latches': latches, 'feed_power': power(feed), 'below_power': power(below),
                      'beside_power': power(beside), 'register_power': power(registers),
                      'inverters': sum(1 for name in feed if tree_kind(name, design.cells[name]['cell']) == 'inverter')})
    data['launch'] = banks
    data['launch_cells'] = {name: bank['unit'] for bank in banks for name in bank['feed'] | bank['below']}
    return banks


# Report text

def tree_by_level(data):
    levels = collections.defaultdict(lambda: collections.Counter())
    power = collections.defaultdict(lambda: [0.0, 0.0])
    for name, entry in data['tree'].items():
        if entry['kind'] == 'divider':
            continue
        figures = data['instances'][name]
        levels[entry['level']][entry['kind']] += 1
        power[entry['level']][0] += figures['internal'] + figures['leakage']
        power[entry['level']][1] += figures['switching']
    pins = collections.Counter()
    for (name, pin), entry in data['endpoints'].items():
        pins[entry['level']] += 1
    rows = []
    for level in sorted(set(levels) | set(pins)):
        counts = levels[level]
        rows.append([level, sum(counts.values())] + [counts[kind] or '' for kind in TREE_KINDS] +
                    [number(power[level][0] * 1e6, 1), number(power[level][1] * 1e6, 1), pins[level] or ''])
    return rows


def tree_by_kind(data):
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, entry in data['tree'].items():
        if entry['kind'] == 'divider':
            continue
        figures = data['instances'][name]
        row = sums[entry['kind']]
        row[0] += 1
        row[1] += figures['internal'] + figures['leakage']
        row[2] += figures['switching']
        row[3] += figures['total']
    return sums


def tree_by_clock(data):
    sums = collections.defaultdict(lambda: [0, 0.0])
    for name, entry in data['tree'].items():
        if entry['kind'] == 'divider':
            continue
        sums[entry['clock']][0] += 1
        sums[entry['clock']][1] += data['instances'][name]['total']
    depth = collections.defaultdict(list)
    for (name, pin), entry in data['endpoints'].items():
        depth[entry['clock']].append(entry['level'])
    rows = []
    for clock in sorted(set(sums) | set(depth), key=lambda clock: (-sums[clock][1], clock)):
        levels = depth[clock]
        rows.append([clock, sums[clock][0], number(sums[clock][1] * 1e3, 3), len(levels),
                     '%d-%d' % (min(levels), max(levels)) if levels else ''])
    return rows


def check_rows(data, kinds):
    figures = data['figures']
    total = sum(entry[4] for entry in kinds.values())
    cells = [kind for kind in kinds if kind not in ('SRAM access', 'partitions')]
    checks = [
        ('power_mw', total),
        ('internal_power_mw', sum(kinds[kind][1] for kind in cells)),
        ('switching_power_mw', sum(kinds[kind][2] for kind in cells)),
        ('leakage_power_mw', sum(kinds[kind][3] for kind in cells)),
        ('clock_power_mw', kinds['clock tree'][4]),
        ('sequential_power_mw', kinds['registers'][4]),
        ('combinational_power_mw', kinds['logic'][4]),
        ('macro_power_mw', kinds['SRAM macros'][4] + kinds['SRAM access'][4] + kinds['partitions'][4]),
        ('workload_energy_nj', total * 1e3 * figures['workload_ns'] / 1e3),
    ]
    rows = []
    for name, value in checks:
        scale = 1e3 if name.endswith('_mw') else 1.0
        reported = figures.get(name)
        if reported is None:
            raise SystemExit('%s: report.json has no %s' % (data['level'], name))
        ours = value * scale
        difference = ours - reported
        relative = abs(difference) / abs(reported) if reported else 0.0
        rows.append([name, number(reported, 4), number(ours, 4), '%+.4f' % difference, '%.1e' % relative])
    return rows


def write_load_rates(runs, groups, path):
    lines = ['# Register groups at the workload, by expected saving of one %s per group.' % GATE_CELL,
             '# load = Q toggle rate / clock frequency, with clock edges = clock pin toggle rate / 2.',
             '# saving_uW = (clock power of the registers + their share of the leaf net) * (1 - load_max)'
             ' - the gate\'s own power.',
             '# A saving at rxa_carrier counts four times at each top.',
             '%-12s %-24s %-48s %6s %10s %9s %9s %-9s %10s'
             % ('level', 'unit', 'group', 'count', 'power_uW', 'load_mean', 'load_max', 'clock', 'saving_uW')]
    for data in runs:
        for row in groups[data['level']][0]:
            lines.append('%-12s %-24s %-48s %6d %10.2f %9.4f %9.4f %-9s %10.2f'
                         % (data['level'], row['unit'], row['group'], row['count'], row['power'] * 1e6,
                            row['mean'], row['max'], row['clock'].replace(' ', '_'), row['saving'] * 1e6))
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def basis_text(data):
    window = data['basis']['window']
    if window:
        return 'the bench\'s workload window, %s to %s us' % (number(window[0] / 1e3, 3), number(window[1] / 1e3, 3))
    return 'the whole workload run, 0 to %s us' % number(data['basis']['run_ns'] / 1e3, 2)


def span(data):
    return 'over the window' if data['basis']['window'] else 'over the whole run'


def column(data, capital=True):
    label = 'Window (mW)' if data['basis']['window'] else 'Whole run (mW)'
    return label if capital else label[0].lower() + label[1:]


def record(runs, whole, groups, arguments, command):
    levels = {data['level']: data for data in runs}
    carrier = levels[PARTITION]
    tops = [levels[level] for level in TOPS if level in levels]
    ordered = [carrier] + tops
    text = []
    add = text.append

    title = ('Power of release %s' % arguments.release if arguments.release else 'Power of %s' % arguments.run)
    if carrier['basis']['window']:
        title += ' over the workload window'
    add(heading(title, '='))
    add('')
    add('This record breaks down the power of %s, at the typical corner in the functional mode with the '
        'activity of the bench\'s workload test averaged over %s. %s, and each rxa_carrier %s mW.'
        % (arguments.source or arguments.run, basis_text(carrier),
           ' and '.join('%s draws %s mW' % (data['level'], number(data['figures']['power_mw'], 2)) for data in tops),
           number(carrier['figures']['power_mw'], 2)))
    if whole:
        add('')
        add('Beside it stand the figures of %s, which average the whole workload run of %s us on the same '
            'layouts.' % (arguments.whole_source or arguments.whole,
                          number(whole[PARTITION]['basis']['run_ns'] / 1e3, 2)))
    add('')
    add('The record was generated from these runs, and you regenerate it with::')
    add('')
    add('    ' + command)
    add('')
    add('The script reads each level\'s report.json, power/instances.tsv, activity/activity.tcl, '
        'power/mode.sdc and power/clocks.log, and traces the clock trees through layout/final.odb in '
        'OpenROAD. Every power figure below is the sign-off\'s own per-instance power (internal, switching '
        'and leakage), summed, except the SRAM access, which the configuration adds to each SRAM instance '
        '(``[power] macro_mw``), and the partitions, which each top counts with the partition\'s own run.')
    add('')

    # Levels and kinds
    kinds = {data['level']: kind_power(data) for data in ordered}
    whole_kinds = {level: kind_power(data) for level, data in whole.items()} if whole else {}
    add(heading('Power by level and kind', '-'))
    add('')
    headers = ['Kind']
    for data in ordered:
        headers += ['%s cells' % data['level'], column(carrier, False)] + (['whole run (mW)'] if whole else [])
    rows = []
    for kind in KINDS + ('total',):
        row = [kind]
        for data in ordered:
            level = data['level']
            if kind == 'total':
                row += ['', number(sum(entry[4] for entry in kinds[level].values()) * 1e3, 3)]
                if whole:
                    row.append(number(sum(entry[4] for entry in whole_kinds[level].values()) * 1e3, 3))
                continue
            row += [kinds[level][kind][0] if kind != 'SRAM access' else '', number(kinds[level][kind][4] * 1e3, 3)]
            if whole:
                row.append(number(whole_kinds[level][kind][4] * 1e3, 3))
        rows.append(row)
    add(table(headers, rows))
    add('')
    access = []
    for data in ordered:
        count = len(data['access'])
        each = next(iter(data['access'].values()))
        access.append('%s mW to %s of %s%s' % (
            number(each * 1e3, 3), 'each of the %d SRAMs' % count if count > 1 else 'the SRAM', data['level'],
            ' (%s mW over the whole run)' % number(next(iter(whole[data['level']]['access'].values())) * 1e3, 3)
            if whole else ''))
    add('SRAM macros is what the analysis gives the SRAM instances, and SRAM access is what the '
        'configuration adds for the accesses that the analysis leaves out (the plan, section SRAM access '
        'power): %s. Each top counts its %d partitions at %s mW each, the figure of the partition\'s run '
        '%s%s. The clock tree is every cell that the trace below passes from a clock port to a clock pin. '
        'The divider registers are counted as registers, as the sign-off counts them, and fill and tap '
        'cells are left out of the counts.'
        % ('; '.join(access), tops[0]['partitions'] if tops else 0, number(carrier['figures']['power_mw'], 3),
           span(carrier), ' (%s mW over the whole run)' % number(whole[PARTITION]['figures']['power_mw'], 3) if whole else ''))
    add('')
    own = ['%s %s mW' % (data['level'], number((sum(entry[4] for entry in kinds[data['level']].values())
                                                - kinds[data['level']]['partitions'][4]) * 1e3, 2)) for data in tops]
    if own:
        add('The tops\' own cells and SRAMs, with the SRAM access, draw %s %s.' % (' and '.join(own), span(carrier)))
        add('')
    checks = {data['level']: check_rows(data, kinds[data['level']]) for data in ordered}
    apart = ['%s at %s (%s mW, %s)' % (row[0], level, row[3], '%.2f%%' % (100 * float(row[4])))
             for level, rows in checks.items() for row in rows if float(row[4]) > 1e-9]
    agreeing = [float(row[4]) for rows in checks.values() for row in rows if float(row[4]) <= 1e-9]
    add('The sums of the runs were held against report.json. Every figure agrees to rounding (relative '
        '%.0e at most)%s.' % (max(agreeing + [1e-16]), ', except ' + ' and '.join(apart) +
                              ' for the reason given below' if apart else ''))
    add('')
    for level, rows in checks.items():
        add('.. code-block:: text')
        add('')
        add('   %-24s %14s %14s %10s %8s' % (level, 'report.json', 'summed', 'difference', 'relative'))
        for row in rows:
            add('   %-24s %14s %14s %10s %8s' % tuple(row))
        add('')
    add(differences(ordered, kinds))
    add('')

    # Launch side of the frame banks
    for data in tops:
        add(launch_section(data, whole.get(data['level']) if whole else None))

    # Largest items
    for data in tops:
        add(items_section(data, whole.get(data['level']) if whole else None))

    # Units
    add(heading('Power by unit', '-'))
    add('')
    add('A unit is a module instance at the level\'s top, taken from the instance names. A clock tree cell '
        'belongs to the unit whose clock pins it alone feeds, and to the shared tree otherwise, except that '
        'each frame bank holds its whole launch side. Units that '
        'differ only in their index are summed in one row, with the smallest and largest unit beside it. '
        'Figures are in mW %s.' % span(carrier))
    add('')
    headers = ['Unit', 'Units', 'Clock tree', 'Registers', 'Logic', 'SRAM', 'Access', 'Partition', 'Total',
               'Least', 'Most']
    for data in tops + [carrier]:
        add('%s:' % data['level'])
        add('')
        add(table(headers, unit_rows(unit_power(data))))
        add('')

    # Register groups
    add(registers_section(tops + [carrier], groups))

    # Clock trees
    add(tree_section(tops + [carrier]))

    # Not checked
    add(heading('What was not checked', '-'))
    add('')
    add('The savings are estimates on the activity of these runs. They assume that every gated register '
        'keeps its present toggles, that the tree is not rebuilt and that the enable logic stays, so the '
        'hold-the-value multiplexers that a gate makes redundant and the smaller tree are not counted. No '
        'layout with gates was built and no power was measured on one. The trees were traced in the '
        'functional mode only, with each mux on the input that its select pin holds in the activity. Glitch '
        'power is left out of every figure, because the activity comes from a simulation without cell '
        'delays. The SRAM access rests on the kit\'s typical Liberty alone and is an estimate, and no other '
        'corner was run. The launch side of each frame bank is found from its launch mux by the netlist, '
        'down through every cell to the clock pins and up through the bank\'s own buffers and inverter, so '
        'a gate ahead of the inverter stops exactly these cells only if the rebuilt tree keeps that shape. '
        'The saving of such a gate is not worked out here, since it needs the gated layout.')
    add('')
    return wrap('\n'.join(text).rstrip()) + '\n'


def launch_section(data, whole):
    text = []
    add = text.append
    banks = data['launch']
    whole_banks = {bank['unit']: bank for bank in whole['launch']} if whole else {}
    registers = sorted({len(bank['registers']) for bank in banks})
    add(heading('Launch clocks of the frame banks at %s' % data['level'], '-'))
    add('')
    add('Each of the %d frame-bank wrappers of %s launches its %s input registers on the falling edge through '
        'an inverter and the launch mux (``u_launch_clk_mux``). The launch side is the mux with every tree cell '
        'from its output to the registers\' clock pins, and the wrapper\'s own cells that feed the mux: the '
        'hook buffer at the end of the shared tree, the pad buffers after it and the inverter. A clock gate '
        'ahead of the inverter stops all of them while the bank is idle. The pads that carry the inverted '
        'clock on to the macro mux\'s test input are listed apart, because the macro side keeps an ungated '
        'clock. The registers\' own power is given for comparison and is not in the launch side. %s'
        % (len(banks), data['level'], ' or '.join(str(count) for count in registers),
           'Each wrapper also has one scan lockup latch on its launch clock, counted with the registers.'
           if all(len(bank['latches']) == 1 for bank in banks) else
           'The launch clocks also reach %d scan lockup latches, counted with the registers.'
           % sum(len(bank['latches']) for bank in banks)))
    add('')
    headers = ['Bank', 'Feed cells', 'Feed (mW)', 'Mux and tree cells', 'Mux and tree (mW)', 'Launch side (mW)']
    if data['basis']['window']:
        headers[-1] = 'Window (mW)'
    if whole:
        headers.append('Whole run (mW)')
    headers += ['Registers', 'Registers (mW)', 'Macro-side pads', 'Pads (mW)']
    rows = []
    for bank in banks + [None]:
        if bank is None:
            picked = banks
            name, cells = 'total', lambda key: sum(len(entry[key]) for entry in banks)
        else:
            picked = [bank]
            name, cells = bank['unit'], lambda key: len(bank[key])
        side = sum(entry['feed_power'] + entry['below_power'] for entry in picked)
        row = [name, cells('feed'), number(sum(entry['feed_power'] for entry in picked) * 1e3, 3), cells('below'),
               number(sum(entry['below_power'] for entry in picked) * 1e3, 3), number(side * 1e3, 3)]
        if whole:
            row.append(number(sum(whole_banks[entry['unit']]['feed_power'] + whole_banks[entry['unit']]['below_power']
                                  for entry in picked) * 1e3, 3))
        row += ['%d + %d' % (sum(len(entry['registers']) for entry in picked), sum(len(entry['latches']) for entry in picked)),
                number(sum(entry['register_power'] for entry in picked) * 1e3, 3), cells('beside'),
                number(sum(entry['beside_power'] for entry in picked) * 1e3, 3)]
        rows.append(row)
    add(table(headers, rows))
    add('')
    side = sum(bank['feed_power'] + bank['below_power'] for bank in banks)
    tree = sum(data['instances'][name]['total'] for name, entry in data['tree'].items()
               if entry['kind'] != 'divider' and name in data['instances'])
    own = data['figures']['power_mw'] / 1e3 - data['partitions'] * data['partition_power']
    powers = [bank['feed_power'] + bank['below_power'] for bank in banks]
    add('The launch side of the %d banks draws %s mW %s (%s to %s mW a bank)%s, %d%% of the '
        'traced clock tree of %s (%s mW) and %d%% of the top\'s own %s mW.'
        % (len(banks), number(side * 1e3, 2), span(data), number(min(powers) * 1e3, 3), number(max(powers) * 1e3, 3),
           ' and %s mW over the whole run' % number(sum(bank['feed_power'] + bank['below_power']
                                                       for bank in whole['launch']) * 1e3, 2) if whole else '',
           round(100 * side / tree), data['level'], number(tree * 1e3, 2), round(100 * side / own),
           number(own * 1e3, 2)))
    add('')
    return '\n'.join(text)


def items_section(data, whole, limit=12):
    text = []
    add = text.append
    items = largest_items(data)
    whole_items = largest_items(whole) if whole else {}
    own = data['figures']['power_mw'] / 1e3 - data['partitions'] * data['partition_power']
    ranked = sorted(items.items(), key=lambda item: -item[1][0])
    add(heading('Largest items of %s\'s own power' % data['level'], '-'))
    add('')
    add('The top\'s own power by unit and kind, with units that differ only in their index in one row and '
        'the launch side of the frame banks apart from the rest of their clock tree. The partitions are left '
        'out. Share is of the top\'s own %s mW %s.' % (number(own * 1e3, 2), span(data)))
    add('')
    headers = ['Unit', 'Kind', 'Units', column(data)] + (['Whole run (mW)'] if whole else []) + ['Share']
    rows = []
    for (family, kind), (value, count) in ranked[:limit]:
        row = [family, kind, count, number(value * 1e3, 3)]
        if whole:
            row.append(number(whole_items.get((family, kind), (0.0, 0))[0] * 1e3, 3))
        row.append('%.1f%%' % (100 * value / own))
        rows.append(row)
    rest = ranked[limit:]
    row = ['%d other items' % len(rest), '', '', number(sum(value for _, (value, _) in rest) * 1e3, 3)]
    if whole:
        row.append(number(sum(value for key, (value, _) in whole_items.items()
                              if key not in dict(ranked[:limit])) * 1e3, 3))
    row.append('%.1f%%' % (100 * sum(value for _, (value, _) in rest) / own))
    rows.append(row)
    add(table(headers, rows, ['l', 'l'] + ['r'] * (len(headers) - 2)))
    add('')
    return '\n'.join(text)


def differences(ordered, kinds):
    lines = ['Some figures do not add up as their names suggest:', '']
    for data in ordered:
        level = data['level']
        if data['partitions']:
            cells = sum(kinds[level][kind][4] for kind in kinds[level] if kind not in ('SRAM access', 'partitions'))
            lines.append('- At %s, power_mw and macro_power_mw hold the partitions and the SRAM access, but '
                         'internal_power_mw, switching_power_mw and leakage_power_mw hold only the top\'s own cells, '
                         'so the three sum to %s mW and not to power_mw.' % (level, number(cells * 1e3, 2)))
        traced = {name for name, entry in data['tree'].items() if entry['kind'] != 'divider'}
        extra = sorted(traced - data['power_groups']['clock'])
        missing = sorted(data['power_groups']['clock'] - traced)
        if extra or missing:
            note = 'The traced clock tree of %s' % level
            if extra:
                note += (' has %d cells that the sign-off\'s clock group lacks (%s mW, %s)'
                         % (len(extra), number(sum(data['instances'][name]['total'] for name in extra) * 1e3, 3),
                            ', '.join('``%s``' % name for name in extra[:4])))
            if missing:
                note += '%s lacks %d of its cells (%s mW)' % (
                    ' and' if extra else '', len(missing),
                    number(sum(data['instances'][name]['total'] for name in missing) * 1e3, 3))
            note += ('. Cells behind a divider register up to a port, such as the exported clock\'s mux and '
                     'buffers, carry data to the timer, so its clock_power_mw leaves them out and counts them as '
                     'logic.')
            lines.append('- ' + note)
    data = ordered[0]
    window = data['basis']['window']
    if window:
        lines.append('- The activity is counted over the bench\'s workload window, %s to %s us (%s us), and not over '
                     'the whole run of %s us, so reset, configuration and the carriers\' lock are left out. '
                     'workload_energy_nj is power_mw times the window\'s %s us.'
                     % (number(window[0] / 1e3, 3), number(window[1] / 1e3, 3),
                        number(data['basis']['run_ns'] / 1e3, 2), number(data['basis']['run_end_ns'] / 1e3, 2),
                        number(data['basis']['run_ns'] / 1e3, 2)))
    else:
        lines.append('- The activity is counted over the whole simulation, 0 to %s us, so the reset, the '
                     'configuration and the filling of the banks are in the average, and workload_energy_nj is '
                     'power_mw times %s us.' % (number(data['basis']['run_ns'] / 1e3, 2),
                                                number(data['basis']['run_ns'] / 1e3, 2)))
    return '\n'.join(lines)


def registers_section(runs, groups):
    text = []
    add = text.append
    first = runs[0]
    method = groups[first['level']][1]
    add(heading('Register groups and clock gating', '-'))
    add('')
    energies = ', '.join('%s %s fJ' % (cell, number(energy * 1e15, 1))
                         for cell, (energy, count) in sorted(method['energy'].items()))
    add('A register group is the registers of one unit with one bus name (``read_data[63:0]`` of '
        '``u_bank_c0_0`` is one group). Its load rate is the share of its clock\'s cycles in which a register '
        'takes a new value, the Q pin\'s toggle rate over the clock frequency, where the clock frequency is '
        'half the toggle rate of the register\'s clock pin. A register that loads its own value does not '
        'toggle, so the load rate is a lower bound of the enable\'s duty.')
    add('')
    add('The expected saving of gating a group with one %s is worked out as follows:' % GATE_CELL)
    add('')
    add('- The gate must open in every cycle that any register of the group loads, so it opens at least '
        'at the largest load rate of the group, and that rate is used.')
    add('- A register\'s clock power is its clock energy per cycle times its clock frequency, at most its '
        'internal power. The energy per cycle is the median over the run\'s registers of that cell whose Q '
        'never toggled (%s at %s).%s' % (energies, first['level'], engine_note(method)))
    add('- The leaf clock net is shared evenly among its sinks, and the group\'s share of its switching '
        'power is stopped while the gate is closed.')
    add('- The gate\'s own power is measured with the sign-off\'s power engine on the typical Liberty '
        '(``%s``), with its clock pin at the group\'s clock, its enable at the group\'s largest load rate, '
        'an input slew of 0.1 ns and the group\'s clock pins as its load. The switching of its clock pin\'s '
        '%s fF on the leaf net is added.' % (os.path.basename(method['liberty']),
                                             number(method['gate_capacitance'] * 1e15, 2)))
    add('')
    add('The saving is (clock power + leaf net share) x (1 - load rate) - gate power. The scan lockup latches '
        '(%d at %s) are left out. Groups that differ only in their unit\'s index are summed in one row. '
        'A clock marked fall reaches its registers through an inverter, so they take the falling edge. A '
        'gate of the latch kind ahead of that inverter holds the enable from the rising edge before, so the '
        'enable must be ready half a cycle earlier there. The largest families by expected saving:'
        % (method['latches'], first['level']))
    add('')
    headers = ['Group', 'Clock', 'Groups', 'Registers', 'Power (uW)', 'Mean load', 'Max load',
               'Saving (uW)']
    for data in runs:
        limit = 15 if data['level'] == PARTITION else 20
        families = group_families(groups[data['level']][0])
        rows = [[('``%s``' % row['group']), row['clock'], row['groups'], row['count'],
                 number(row['power'] * 1e6, 1), '%.4f' % row['mean'], '%.4f' % row['max'],
                 number(row['saving'] * 1e6, 1)] for row in families[:limit]]
        rest = families[limit:]
        if rest:
            rows.append(['%d other families' % len(rest), '', sum(row['groups'] for row in rest),
                         sum(row['count'] for row in rest), number(sum(row['power'] for row in rest) * 1e6, 1),
                         '', '', number(sum(row['saving'] for row in rest) * 1e6, 1)])
        add('%s:' % data['level'])
        add('')
        add(table(headers, rows, ['l', 'l'] + ['r'] * 6))
        add('')
    totals = {}
    for data in runs:
        rows = groups[data['level']][0]
        positive = [row for row in rows if row['saving'] > 0]
        totals[data['level']] = (len(positive), sum(row['saving'] for row in positive),
                                 sum(row['count'] for row in positive))
    carrier = totals.get(PARTITION)
    for data in runs:
        if data['level'] == PARTITION:
            continue
        top = totals[data['level']]
        add('Gating every group whose saving is positive would take %d gates and save about %s mW at %s '
            '(%d registers) and %d gates and %s mW in each rxa_carrier (%d registers), so %s mW in all at the '
            'top\'s figure, against the %s mW that the top now draws.'
            % (top[0], number(top[1] * 1e3, 2), data['level'], top[2], carrier[0], number(carrier[1] * 1e3, 2),
               carrier[2], number((top[1] + data['partitions'] * carrier[1]) * 1e3, 2),
               number(data['figures']['power_mw'], 2)))
        add('')
    add('These are upper bounds, because the load rate bounds the enable\'s duty from below. The list of every '
        'group comes from the same command with ``--load-rates FILE``.')
    add('')
    return '\n'.join(text)


def engine_note(method):
    cell = 'sg13g2_sdfrbpq_1'
    if cell not in method['clock_pin'] or cell not in method['energy']:
        return ''
    default, conditional = method['clock_pin'][cell]
    engine = method['energy'][cell][0]
    reference, full, stripped = method['stripped']
    if default is None or not conditional or engine < 1.5 * max(conditional) or not full:
        return ''
    return (' Note that this is about twice what the Liberty gives. The clock pin of %s has a table without '
            'a condition (%s fJ per cycle, rise plus fall at 0.1 ns) beside tables with one (%s to %s fJ), '
            'and the power engine charges about their sum. An idle %s in the probe took %s fJ per cycle, and '
            '%s fJ on a copy of the Liberty without the unconditional table. The sign-off\'s figure falls by '
            'the whole amount when the clock stops.'
            % (cell, number(default * 1e15, 1), number(min(conditional) * 1e15, 1),
               number(max(conditional) * 1e15, 1), reference, number(full * 1e15, 1),
               number(stripped * 1e15, 1)))


def tree_notes(data):
    tree = data['tree']
    instances = data['instances']
    gates = sorted((entry['level'], name) for name, entry in tree.items() if entry['kind'] == 'clock gate')
    roots = []
    for clock, entry in sorted(data['generated'].items()):
        source = entry['object'].rsplit('/', 1)[0]
        if entry['kind'] == 'pins' and source in tree:
            roots.append('%s starts at ``%s`` at level %d' % (clock, source, tree[source]['level']))
    leaves = {entry['parent'] for entry in data['endpoints'].values() if entry['parent'] in tree}
    leaves = {name for name in leaves if tree[name]['kind'] != 'divider'}
    cells = [name for name, entry in tree.items() if entry['kind'] != 'divider']
    total = sum(instances[name]['total'] for name in cells)
    leaf_cells = sum(instances[name]['internal'] + instances[name]['leakage'] for name in leaves)
    leaf_nets = sum(instances[name]['switching'] for name in leaves)
    text = ''
    if gates:
        text = ('In %s, %d clock gates sit at levels %d to %d' % (data['level'], len(gates), gates[0][0], gates[-1][0]))
        text += ', and %s. ' % ' and '.join(roots) if roots else '. '
    elif roots:
        text = 'In %s, %s. ' % (data['level'], ' and '.join(roots))
    text += ('The %d cells that drive clock pins draw %s mW and their nets %s mW, %d%% of the tree\'s %s mW. '
             'Gates at the registers stop only the leaf nets, while the leaf cells and the tree above them go '
             'on toggling until the tree is rebuilt for its smaller load.'
             % (len(leaves), number(leaf_cells * 1e3, 2), number(leaf_nets * 1e3, 2),
                round(100 * (leaf_cells + leaf_nets) / total) if total else 0, number(total * 1e3, 2)))
    return text


def tree_section(runs):
    text = []
    add = text.append
    add(heading('Clock trees', '-'))
    add('')
    add('Each clock is traced from its port through buffers, inverters, the clock gate\'s clock pin and the '
        'selected input of each mux (by the duty of its select pin in the activity) to register clock pins, '
        'SRAM clock pins and partition pins. A divider register passes its clock on to the divided clock\'s '
        'mux. The level of a cell is its count of cells from the port, itself included, and a clock pin\'s '
        'level is that of the cell that drives it. Cell power is internal plus leakage, and net switching is '
        'the switching power of the nets that the cells of that level drive. The port nets are driven by no '
        'cell, so their switching is in no figure.')
    add('')
    for data in runs:
        add(heading('%s' % data['level'], '~'))
        add('')
        add(tree_notes(data))
        add('')
        add(table(['Clock', 'Tree cells', 'Tree power (mW)', 'Clock pins', 'Pin levels'], tree_by_clock(data),
                  ['l', 'r', 'r', 'r', 'r']))
        add('')
        kinds = tree_by_kind(data)
        rows = [[kind, kinds[kind][0], number(kinds[kind][1] * 1e3, 3), number(kinds[kind][2] * 1e3, 3),
                 number(kinds[kind][3] * 1e3, 3)] for kind in TREE_KINDS + ('logic',) if kind in kinds]
        rows.append(['total', sum(entry[0] for entry in kinds.values()),
                     number(sum(entry[1] for entry in kinds.values()) * 1e3, 3),
                     number(sum(entry[2] for entry in kinds.values()) * 1e3, 3),
                     number(sum(entry[3] for entry in kinds.values()) * 1e3, 3)])
        add(table(['Cell kind', 'Cells', 'Cell power (mW)', 'Net switching (mW)', 'Total (mW)'], rows))
        add('')
        add(table(['Level', 'Cells', 'Buffers', 'Balance', 'Inverters', 'Gates', 'Muxes', 'Cell power (uW)',
                   'Net switching (uW)', 'Clock pins'], tree_by_level(data)))
        add('')
    return '\n'.join(text)


def main():
    parser = argparse.ArgumentParser(description='Write the power record of sign-off runs.')
    parser.add_argument('run', help='folder that holds the sign-off runs rxa_carrier, rxa_top and rxa_top_b1k')
    parser.add_argument('--release', help='release named in the title')
    parser.add_argument('--source', help='description of the runs, in place of their folder')
    parser.add_argument('--whole', help='folder with runs of the same layouts over the whole workload run, shown beside')
    parser.add_argument('--whole-source', help='description of those runs')
    parser.add_argument('--output', help='record file named in the regenerating command')
    parser.add_argument('--configs', default='signoff',
                        help='folder of the configurations whose macro_mw the runs must hold')
    parser.add_argument('--load-rates', help='also write the table of every register group to this file')
    parser.add_argument('--scratch', help='folder for the database dumps and probes')
    arguments = parser.parse_args()

    shown = ['python3', 'scripts/power_record.py']
    for option in ('release', 'source', 'whole', 'whole_source', 'output'):
        if getattr(arguments, option):
            shown += ['--' + option.replace('_', '-'), getattr(arguments, option)]
    command = ' '.join(shlex.quote(value) for value in shown + [arguments.run])
    if arguments.output:
        command += ' > ' + arguments.output
    elif arguments.release:
        command += ' > runs/power-%s.rst' % arguments.release
    if arguments.scratch:
        os.makedirs(arguments.scratch, exist_ok=True)
        write(arguments, command, os.path.abspath(arguments.scratch))
    else:
        with tempfile.TemporaryDirectory(prefix='power_record.') as scratch:
            write(arguments, command, scratch)


def read_runs(folder, scratch, configs):
    runs = {}
    for level in (PARTITION,) + TOPS:
        path = os.path.join(folder, level)
        if not os.path.isfile(os.path.join(path, 'report.json')):
            if level == PARTITION or level == TOPS[0]:
                raise SystemExit('%s has no report.json' % path)
            continue
        os.makedirs(os.path.join(scratch, level), exist_ok=True)
        runs[level] = analyse(path, os.path.join(scratch, level))
    partition_power = runs[PARTITION]['figures']['power_mw'] / 1e3
    windows = {level: data['basis']['window'] for level, data in runs.items()}
    if len(set(windows.values())) != 1:
        raise SystemExit('the runs in %s average different windows: %s' % (folder, windows))
    for data in runs.values():
        sram_access(data, partition_power, configs)
        launch_trees(data)
    return runs


def write(arguments, command, scratch):
    runs = read_runs(arguments.run, os.path.join(scratch, 'runs'), arguments.configs)
    whole = read_runs(arguments.whole, os.path.join(scratch, 'whole'), None) if arguments.whole else None
    if whole and set(whole) != set(runs):
        raise SystemExit('%s holds %s, %s holds %s' % (arguments.run, sorted(runs), arguments.whole, sorted(whole)))
    ordered = [runs[level] for level in TOPS + (PARTITION,) if level in runs]
    groups = {data['level']: register_groups(data) for data in ordered}
    if arguments.load_rates:
        write_load_rates(ordered, groups, arguments.load_rates)
        say('wrote %s' % arguments.load_rates)
    sys.stdout.write(record(ordered, whole, groups, arguments, command))
    say('record written')


if __name__ == '__main__':
    main()
