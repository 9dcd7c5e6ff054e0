# ------------------------------------------------------------------------------
# power_breakdown.py     standard-cell power by unit and by group
# ------------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

# ==============================================================================
# Units and groups
# ==============================================================================

# First match wins
UNITS = [
    ('active taps',                 r'u_array\.u_row\d+\.(active_|swap_pulse|u_tap_gate\.|tap_clock|tap_enable|next_|g_recoder|g_top|top_negative)'),
    ('array rows',                  r'u_array\.'),
    ('shadow taps',                 r'u_adapt\.u_master\.(g_shadow|u_shadow_gate\.|shadow_)'),
    ('masters',                     r'u_adapt\.u_master\.'),
    ('correlator and accumulators', r'u_adapt\.u_correlator\.'),
    ('band filter',                 r'u_adapt\.u_filter\.'),
    ('capture',                     r'u_adapt\.u_capture\.'),
    ('SRAM interfaces',             r'u_adapt\.u_buffers\.'),
    ('bridge and registers',        r'(u_regs|u_bridge|u_reset_sync|u_cfg_reset_sync|u_clk_reset_on_cfg_sync|u_adapt\.u_bus)\.'),
    ('engine control',              r'u_adapt\.'),
]
UNIT_PATTERNS = [(unit, re.compile(pattern)) for unit, pattern in UNITS]

# Wires between the adaptation units carry the parent's name, which says
# nothing of the unit that drives them.
PARENT_WIRE = re.compile(r'u_adapt\.\w+(\[\d+\])*$')

CLOCK_TOP = 'clock tree (top)'
OTHER = 'other'
UNIT_NAMES = [unit for unit, _ in UNITS] + [CLOCK_TOP, OTHER]

GROUPS = [
    'clock tree buffers',
    'clock gates',
    'flop clock pins',
    'flop outputs',
    'hold buffers on scan paths',
    'hold buffers on other paths',
    'other combinational logic',
    'leakage',
]
SHORT = {
    'clock tree buffers':          'clk buf',
    'clock gates':                 'ICG',
    'flop clock pins':             'flop CLK',
    'flop outputs':                'flop out',
    'hold buffers on scan paths':  'hold scan',
    'hold buffers on other paths': 'hold other',
    'other combinational logic':   'comb',
    'leakage':                     'leakage',
}

CLOCK_PORTS = ('clk', 'cfg_clk')
LOADS = ('idle', 'partial', 'workload')
LOAD_TITLE = {'idle': 'idle', 'partial': 'partial', 'workload': 'full'}
CORNERS = ('TT', 'SS')

# Nets wider than this are enables, resets and selects that reach several
# units, so they are followed only for gates that have no narrower net.
FANOUT_LIMIT = 16

# Groups and units must add up to report_power's total within this share
MAX_MISMATCH = 0.001


class BreakdownError(Exception):
    pass


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


def plain(name):
    return name.replace('\\', '')


# ==============================================================================
# Connectivity
# ==============================================================================

class Cell:
    __slots__ = ('name', 'master', 'kind', 'pins', 'unit', 'group', 'detail', 'gate', 'level')

    def __init__(self, name, master, kind, pins):
        self.name = name
        self.master = master
        self.kind = kind
        self.pins = pins
        self.unit = None
        self.group = None
        self.detail = None
        self.gate = None
        self.level = None

    def outputs(self):
        return [net for pin, direction, net in self.pins if direction == 'output' and net]


def read_cells(path):
    cells = {}
    ports = {}
    written = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'cell' and len(fields) >= 4:
                pins = []
                for field in fields[4:]:
                    pin, direction, net = field.split(':', 2)
                    pins.append((pin, direction, None if net == '-' else plain(net)))
                name = plain(fields[1])
                cells[name] = Cell(name, fields[2], fields[3], pins)
            elif fields[0] == 'port' and len(fields) == 3:
                ports[plain(fields[1])] = fields[2]
            elif fields[0] == 'end' and len(fields) == 2:
                written = int(fields[1])
            else:
                raise BreakdownError(f'{path}:{number}: cannot read line')
    if written is None or written != len(cells):
        raise BreakdownError(f'{path}: ends early, {len(cells)} cells read')
    return cells, ports


def connect(cells, ports):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, direction in ports.items():
        if direction == 'input':
            drivers[name] = (None, name)
        else:
            loads[name].append((None, name))
    for cell in cells.values():
        for pin, direction, net in cell.pins:
            if net is None:
                continue
            if direction == 'output':
                drivers[net] = (cell, pin)
            else:
                loads[net].append((cell, pin))
    return drivers, loads


# ==============================================================================
# Clock tree
# ==============================================================================

# Every buffer and inverter that a clock net reaches is a clock tree cell,
# dummy loads with a floating output included. A clock gate passes the tree
# on from CLK to GCLK. Each clock cell keeps the gate above it and its level,
# counted in cells from the port.
def trace_clocks(cells, loads):
    clock_nets = {}
    frontier = [(port, None, 0) for port in CLOCK_PORTS if port in loads]
    if len(frontier) != len(CLOCK_PORTS):
        raise BreakdownError('clock ports clk and cfg_clk not both found')
    other_sinks = collections.Counter()
    while frontier:
        following = []
        for net, gate, level in frontier:
            if net in clock_nets:
                continue
            clock_nets[net] = (gate, level)
            for cell, pin in loads[net]:
                if cell is None:
                    continue
                if cell.kind in ('buffer', 'inverter'):
                    cell.group = 'clock tree buffers'
                    cell.gate = gate
                    cell.level = level + 1
                    following.extend((output, gate, level + 1) for output in cell.outputs())
                elif cell.kind == 'gate' and pin == 'CLK':
                    cell.group = 'clock gates'
                    cell.level = level + 1
                    following.extend((output, cell, level + 1) for output in cell.outputs())
                elif cell.kind not in ('flop', 'macro'):
                    other_sinks[cell.kind] += 1
        frontier = following
    return clock_nets, other_sinks


# ==============================================================================
# Units
# ==============================================================================

def assign_units(cells, drivers, loads, clock_nets):
    named_cells = 0
    for cell in cells.values():
        if cell.group == 'clock gates':
            cell.unit = unit_of(cell.name) or OTHER
        elif cell.group == 'clock tree buffers':
            continue
        else:
            cell.unit = unit_of(cell.name)
            if cell.unit is not None:
                named_cells += 1

    # Clock buffers below a gate belong to the gate's unit
    for cell in cells.values():
        if cell.group == 'clock tree buffers':
            cell.unit = cell.gate.unit if cell.gate is not None else CLOCK_TOP

    # Synthesis flattened the hierarchy, so most gates carry no module name.
    # A gate takes the unit of the module wire it drives. Failing that, it
    # takes the unit of the nearest named cells in its fanout, so that the
    # logic in front of a register belongs to the register's unit, and the
    # gates that reach no register take the unit met most often among their
    # neighbours in the netlist.
    logic = {name: cell for name, cell in cells.items()
             if cell.group not in ('clock tree buffers', 'clock gates')}
    from_net = 0
    for cell in logic.values():
        if cell.unit is None:
            for net in cell.outputs():
                unit = unit_of(net)
                if unit is not None and not PARENT_WIRE.match(net):
                    cell.unit = unit
                    from_net += 1
                    break

    # Frontiers are sorted so that ties fall the same way in every run.
    def vote(links):
        frontier = sorted(name for name, cell in logic.items() if cell.unit is not None)
        count = 0
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other in links[name]:
                    if logic[other].unit is None:
                        votes[other][logic[name].unit] += 1
            for name, counter in votes.items():
                logic[name].unit = counter.most_common(1)[0][0]
            count += len(votes)
            frontier = sorted(votes)
        return count

    fanin = collections.defaultdict(list)
    narrow = collections.defaultdict(list)
    wide = collections.defaultdict(list)
    for net, load_list in loads.items():
        if net in clock_nets:
            continue
        members = [cell for cell, _ in load_list if cell is not None and cell.name in logic]
        driver = drivers.get(net, (None, None))[0]
        if driver is not None and driver.name in logic:
            for cell in members:
                fanin[cell.name].append(driver.name)
            members.append(driver)
        links = narrow if len(load_list) <= FANOUT_LIMIT else wide
        for cell in members:
            links[cell.name].extend(other.name for other in members if other is not cell)

    from_fanout = vote(fanin)
    from_narrow = vote(narrow)
    from_wide = vote(wide)
    left = 0
    for cell in logic.values():
        if cell.unit is None:
            cell.unit = OTHER
            left += 1
    return {'named': named_cells, 'net': from_net, 'fanout': from_fanout, 'narrow': from_narrow,
            'wide': from_wide, 'other': left}


# ==============================================================================
# Groups
# ==============================================================================

# A hold buffer is on a scan path when the chain of buffers after it ends
# at scan inputs (SI) only.
def chain_ends(net, loads, seen):
    ends = []
    for cell, pin in loads.get(net, []):
        if cell is None:
            ends.append(('port', pin))
        elif cell.kind in ('buffer', 'inverter') and cell.group != 'clock tree buffers':
            if cell.name in seen:
                continue
            seen.add(cell.name)
            for output in cell.outputs():
                ends.extend(chain_ends(output, loads, seen))
        else:
            ends.append((cell.kind, pin))
    return ends


def assign_groups(cells, loads):
    for cell in cells.values():
        if cell.group is not None:
            if cell.group == 'clock tree buffers':
                if cell.name.startswith('clkload'):
                    cell.detail = 'clkload'
                elif cell.name.startswith('delaybuf'):
                    cell.detail = 'delaybuf'
                else:
                    cell.detail = 'other'
            continue
        if cell.kind == 'macro':
            cell.group = 'macro'
        elif cell.kind == 'flop':
            cell.group = 'flop'
        elif cell.name.startswith('hold') and cell.kind in ('buffer', 'inverter'):
            ends = []
            for output in cell.outputs():
                ends.extend(chain_ends(output, loads, {cell.name}))
            scan = bool(ends) and all(kind == 'flop' and pin == 'SI' for kind, pin in ends)
            cell.group = 'hold buffers on scan paths' if scan else 'hold buffers on other paths'
        else:
            cell.group = 'other combinational logic'


# ==============================================================================
# Power
# ==============================================================================

def read_power(path):
    report = {}
    power = {}
    clock_pin = {}
    written = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'report' and len(fields) == 6:
                report[fields[1]] = [float(value) for value in fields[2:]]
            elif fields[0] == 'cell' and len(fields) == 5:
                power[plain(fields[1])] = tuple(float(value) for value in fields[2:])
            elif fields[0] == 'clock_pin' and len(fields) == 3:
                clock_pin[plain(fields[1])] = float(fields[2])
            elif fields[0] == 'end' and len(fields) == 2:
                written = int(fields[1])
            elif fields[0] == 'corner':
                continue
            else:
                raise BreakdownError(f'{path}:{number}: cannot read line')
    if written is None or written != len(power):
        raise BreakdownError(f'{path}: ends early, {len(power)} cells read')
    for group in ('Macro', 'Pad', 'Total'):
        if group not in report:
            raise BreakdownError(f'{path}: no {group} row of report_power')
    return report, power, clock_pin


def breakdown(cells, report, power, clock_pin):
    if set(power) != set(cells):
        missing = sorted(set(cells) ^ set(power))
        raise BreakdownError(f'power and connectivity differ in {len(missing)} cells, first {missing[0]}')
    table = collections.defaultdict(float)
    details = collections.defaultdict(float)
    for name, cell in cells.items():
        internal, switching, leakage = power[name]
        if cell.group == 'macro':
            continue
        unit = cell.unit
        if cell.group == 'flop':
            if name not in clock_pin:
                raise BreakdownError(f'no clock pin power of flop {name}')
            clock = clock_pin[name]
            table[unit, 'flop clock pins'] += clock
            table[unit, 'flop outputs'] += internal - clock + switching
            details['flop outputs, switching'] += switching
            details['flop outputs, data and output internal'] += internal - clock
        else:
            table[unit, cell.group] += internal + switching
            if cell.group == 'clock tree buffers':
                details[f'clock tree buffers, {cell.detail}'] += internal + switching
        table[unit, 'leakage'] += leakage
    total = report['Total'][3] - report['Macro'][3] - report['Pad'][3]
    by_group = sum(sum(table[unit, group] for unit in UNIT_NAMES) for group in GROUPS)
    by_unit = sum(sum(table[unit, group] for group in GROUPS) for unit in UNIT_NAMES)
    for what, value in (('groups', by_group), ('units', by_unit)):
        if total <= 0 or abs(value - total) > MAX_MISMATCH * total:
            raise BreakdownError(f'the {what} add up to {1e3 * value:.6f} mW, report_power gives {1e3 * total:.6f} mW')
    return table, details, total


# ==============================================================================
# Tables
# ==============================================================================

def mw(value):
    return f'{1e3 * value:.3f}'


def print_table(title, header, rows, stream):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title, file=stream)
    print('  '.join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                    for index, cell in enumerate(header)), file=stream)
    for row in rows:
        print('  '.join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                        for index, cell in enumerate(row)), file=stream)
    print(file=stream)


def unit_table(table, total, title, stream):
    header = ['unit'] + [SHORT[group] for group in GROUPS] + ['total']
    rows = []
    for unit in UNIT_NAMES:
        values = [table[unit, group] for group in GROUPS]
        rows.append([unit] + [mw(value) for value in values] + [mw(sum(values))])
    sums = [sum(table[unit, group] for unit in UNIT_NAMES) for group in GROUPS]
    rows.append(['total'] + [mw(value) for value in sums] + [mw(sum(sums))])
    print_table(f'{title}, mW (report_power {mw(total)})', header, rows, stream)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cells', required=True)
    parser.add_argument('--power', required=True, help='folder of power_CORNER_LOAD.txt')
    parser.add_argument('--label', default='')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    cells, ports = read_cells(arguments.cells)
    drivers, loads = connect(cells, ports)
    clock_nets, other_sinks = trace_clocks(cells, loads)
    if other_sinks:
        raise BreakdownError(f'clock nets reach cells that are no buffer, gate, flop or SRAM: {dict(other_sinks)}')
    sources = assign_units(cells, drivers, loads, clock_nets)
    assign_groups(cells, loads)

    runs = {}
    for corner in CORNERS:
        for load in LOADS:
            path = os.path.join(arguments.power, f'power_{corner}_{load}.txt')
            if not os.path.exists(path):
                raise BreakdownError(f'no power of {load} at {corner} ({path})')
            report, power, clock_pin = read_power(path)
            runs[corner, load] = (power, clock_pin) + breakdown(cells, report, power, clock_pin)

    stream = open(arguments.report, 'w')
    label = arguments.label

    # Cells
    counts = collections.Counter((cell.unit, cell.group) for cell in cells.values() if cell.group != 'macro')
    kinds = ['clock tree buffers', 'clock gates', 'flop', 'hold buffers on scan paths',
             'hold buffers on other paths', 'other combinational logic']
    rows = []
    header = ['unit', 'clk buf', 'ICG', 'flops', 'hold scan', 'hold other', 'comb', 'cells']
    for unit in UNIT_NAMES + ['total']:
        values = [sum(count for (cell_unit, group), count in counts.items()
                      if group == kind and (unit == 'total' or cell_unit == unit)) for kind in kinds]
        rows.append([unit] + values + [sum(values)])
    print_table(f'{label} cells by unit and group', header, rows, stream)
    print(f'{label} unit sources: {sources["named"]} cells named, {sources["net"]} from the net they drive, '
          f'{sources["fanout"]} from their fanout, {sources["narrow"]} from narrow nets, {sources["wide"]} from wide nets, {sources["other"]} left over',
          file=stream)
    print(file=stream)

    # Summary
    header = ['corner'] + [LOAD_TITLE[load] for load in LOADS]
    rows = [[corner] + [mw(runs[corner, load][4]) for load in LOADS] for corner in CORNERS]
    print_table(f'{label} standard-cell power from report_power, mW', header, rows, stream)

    for corner in CORNERS:
        for load in LOADS:
            _, _, table, details, total = runs[corner, load]
            unit_table(table, total, f'{label} {LOAD_TITLE[load]} at {corner}', stream)

    # Group details
    names = sorted(set(name for run in runs.values() for name in run[3]))
    header = ['part'] + [f'{corner} {LOAD_TITLE[load]}' for corner in CORNERS for load in LOADS]
    rows = [[name] + [mw(runs[corner, load][3][name]) for corner in CORNERS for load in LOADS] for name in names]
    print_table(f'{label} parts of groups, mW', header, rows, stream)

    # Hold buffers
    hold = collections.Counter(cell.group for cell in cells.values() if cell.group.startswith('hold'))
    holds_total = sum(hold.values())
    header = ['hold buffers', 'cells'] + [f'{corner} {LOAD_TITLE[load]}' for corner in CORNERS for load in LOADS] + \
             [f'{corner} leakage' for corner in CORNERS]
    rows = []
    for group in ('hold buffers on scan paths', 'hold buffers on other paths'):
        members = [cell for cell in cells.values() if cell.group == group]
        row = [group, len(members)]
        for corner in CORNERS:
            for load in LOADS:
                power = runs[corner, load][0]
                row.append(mw(sum(power[cell.name][0] + power[cell.name][1] for cell in members)))
        for corner in CORNERS:
            power = runs[corner, 'workload'][0]
            row.append(mw(sum(power[cell.name][2] for cell in members)))
        rows.append(row)
    print_table(f'{label} hold buffers, {holds_total} in all, dynamic and leakage mW', header, rows, stream)

    # Clock tree by type and level
    def clock_type(cell):
        if cell.detail in ('clkload', 'delaybuf'):
            return cell.detail
        return re.sub(r'_ASAP7_75t_\w+$', '', cell.master)

    def clock_rows(key, keys, internal_only=False):
        rows = []
        for value in keys:
            members = [cell for cell in cells.values() if cell.group == 'clock tree buffers' and key(cell) == value]
            row = [value, len(members)]
            for corner in CORNERS:
                for load in LOADS:
                    power = runs[corner, load][0]
                    row.append(mw(sum(power[cell.name][0] + (0.0 if internal_only else power[cell.name][1])
                                      for cell in members)))
            rows.append(row)
        return rows

    clock_cells = [cell for cell in cells.values() if cell.group == 'clock tree buffers']
    header = ['type', 'cells'] + [f'{corner} {LOAD_TITLE[load]}' for corner in CORNERS for load in LOADS]
    types = sorted(set(clock_type(cell) for cell in clock_cells))
    print_table(f'{label} clock tree buffers by type, dynamic mW', header, clock_rows(clock_type, types), stream)

    print_table(f'{label} clock tree buffers by type, internal power only, mW', header,
                clock_rows(clock_type, types, internal_only=True), stream)

    header[0] = 'level'
    levels = sorted(set(cell.level for cell in clock_cells))
    print_table(f'{label} clock tree buffers by level from the port, dynamic mW', header,
                clock_rows(lambda cell: cell.level, levels), stream)
    top_levels = sorted(set(cell.level for cell in clock_cells if cell.gate is None))
    print_table(f'{label} clock tree buffers above every gate by level, dynamic mW', header,
                clock_rows(lambda cell: cell.level if cell.gate is None else None, top_levels), stream)

    header[0] = 'part'
    print_table(f'{label} clock tree buffers above every gate and below gates, dynamic mW', header,
                clock_rows(lambda cell: 'above every gate' if cell.gate is None else 'below a gate',
                           ['above every gate', 'below a gate']), stream)

    below_types = sorted(set(clock_type(cell) for cell in clock_cells if cell.gate is not None))
    print_table(f'{label} clock tree buffers below a gate by type, dynamic mW', header,
                clock_rows(lambda cell: clock_type(cell) if cell.gate is not None else None, below_types), stream)

    # A buffer whose output reaches one clock buffer only is a repeater or a
    # delay stage, and adds no fanout to the tree.
    def repeater(cell):
        sinks = [load for output in cell.outputs() for load, _ in loads[output]]
        side = 'above every gate' if cell.gate is None else 'below a gate'
        if cell.detail in ('clkload', 'delaybuf'):
            role = cell.detail
        elif not sinks:
            role = 'output open'
        elif any(load is None or load.group != 'clock tree buffers' for load in sinks):
            role = 'drives sinks'
        elif len(sinks) == 1:
            role = 'drives one buffer'
        else:
            role = 'drives buffers'
        return f'{side}, {role}'

    parts = sorted(set(repeater(cell) for cell in clock_cells))
    print_table(f'{label} clock tree buffers by role, dynamic mW', header, clock_rows(repeater, parts), stream)

    top_types = sorted(set(clock_type(cell) for cell in clock_cells if cell.gate is None))
    print_table(f'{label} clock tree buffers above every gate by type, dynamic mW', header,
                clock_rows(lambda cell: clock_type(cell) if cell.gate is None else None, top_types), stream)

    # Subtree of each gate, gates named alike taken together
    def gate_key(gate):
        return 'ungated' if gate is None else re.sub(r'\d+', 'N', gate.name)

    subtree = collections.defaultdict(lambda: {'gates': set(), 'flops': 0, 'sram': 0, 'buffers': 0})
    members = collections.defaultdict(list)
    for cell in cells.values():
        if cell.group in ('flop', 'macro'):
            clocks = [net for pin, direction, net in cell.pins
                      if direction == 'input' and net in clock_nets]
            if not clocks:
                continue
            gate = clock_nets[clocks[0]][0]
            entry = subtree[gate_key(gate)]
            entry['flops' if cell.group == 'flop' else 'sram'] += 1
            if gate is not None:
                entry['gates'].add(gate.name)
            members[gate_key(gate)].append(('flop clock pins', cell))
        elif cell.group == 'clock tree buffers':
            key = gate_key(cell.gate)
            subtree[key]['buffers'] += 1
            members[key].append(('clock tree buffers', cell))
        elif cell.group == 'clock gates':
            key = gate_key(cell)
            subtree[key]['gates'].add(cell.name)
            members[key].append(('clock gates', cell))

    def subtree_power(key, corner, load):
        power, clock_pin = runs[corner, load][0], runs[corner, load][1]
        total = 0.0
        for group, cell in members[key]:
            if group == 'flop clock pins':
                total += clock_pin.get(cell.name, 0.0)
            else:
                total += power[cell.name][0] + power[cell.name][1]
        return total

    header = ['gate', 'gates', 'flops', 'SRAMs', 'buffers'] + \
             [f'{corner} {LOAD_TITLE[load]}' for corner in CORNERS for load in LOADS]
    rows = []
    for key in sorted(subtree):
        entry = subtree[key]
        rows.append([key, len(entry['gates']), entry['flops'], entry['sram'], entry['buffers']] +
                    [mw(subtree_power(key, corner, load)) for corner in CORNERS for load in LOADS])
    print_table(f'{label} clock subtrees: gate, buffers below it and flop clock pins, dynamic mW', header, rows,
                stream)

    # Flops of the array
    def register(name):
        base = re.sub(r'\$.*$', '', name)
        return re.sub(r'\[\d+\]$', '', base)

    # The active taps are left out of the rows, because their gate opens only
    # at a swap.
    array_flops = [cell for cell in cells.values() if cell.group == 'flop' and cell.unit == 'array rows']
    by_row = collections.defaultdict(list)
    for cell in array_flops:
        match = re.match(r'u_array\.(u_row\d+)\.', cell.name)
        by_row[match.group(1) if match else 'array top'].append(cell)
    header = ['row', 'flops'] + [f'{corner} {LOAD_TITLE[load]}' for corner in CORNERS for load in LOADS] + \
             [f'{corner} full uW/flop' for corner in CORNERS]
    rows = []
    for row_name in sorted(by_row) + ['all']:
        members = array_flops if row_name == 'all' else by_row[row_name]
        row = [row_name, len(members)]
        for corner in CORNERS:
            for load in LOADS:
                row.append(mw(sum(runs[corner, load][1][cell.name] for cell in members)))
        for corner in CORNERS:
            row.append(f'{1e6 * sum(runs[corner, "workload"][1][cell.name] for cell in members) / len(members):.3f}')
        rows.append(row)
    print_table(f'{label} flops of the array rows, clock pin power, mW', header, rows, stream)

    by_register = collections.defaultdict(list)
    for cell in cells.values():
        if cell.group != 'flop' or not cell.name.startswith('u_array.'):
            continue
        by_register[re.sub(r'u_row\d+', 'u_rowN', register(cell.name))].append(cell)
    # Outputs are the flop's switching and the internal power left after its
    # clock pin, at full load.
    def outputs_power(cell, corner):
        internal, switching, _ = runs[corner, 'workload'][0][cell.name]
        return internal - runs[corner, 'workload'][1][cell.name] + switching

    header = ['register', 'flops'] + [f'CLK {corner} {LOAD_TITLE[load]}' for corner in CORNERS for load in LOADS] + \
             [f'out {corner} full' for corner in CORNERS]
    rows = []
    for name in sorted(by_register):
        members = by_register[name]
        rows.append([name, len(members)] +
                    [mw(sum(runs[corner, load][1][cell.name] for cell in members))
                     for corner in CORNERS for load in LOADS] +
                    [mw(sum(outputs_power(cell, corner) for cell in members)) for corner in CORNERS])
    print_table(f'{label} array registers over all rows, clock pin and output power, mW', header, rows, stream)

    # Flops of every unit
    header = ['unit', 'flops'] + [f'{corner} {LOAD_TITLE[load]}' for corner in CORNERS for load in LOADS]
    rows = []
    for unit in UNIT_NAMES:
        members = [cell for cell in cells.values() if cell.group == 'flop' and cell.unit == unit]
        if members:
            rows.append([unit, len(members)] + [mw(sum(runs[corner, load][1][cell.name] for cell in members))
                                                for corner in CORNERS for load in LOADS])
    print_table(f'{label} flop clock pin power by unit, mW', header, rows, stream)

    stream.close()
    for corner in CORNERS:
        figures = ', '.join(f'{LOAD_TITLE[load]} {mw(runs[corner, load][4])}' for load in LOADS)
        print(f'breakdown {label} {corner}: {figures} mW, groups and units add up within {100 * MAX_MISMATCH:.1f}%')
    print(f'breakdown {label}: {sources["other"]} cells in "other", '
          f'{hold["hold buffers on scan paths"]} of {holds_total} hold buffers on scan paths')


if __name__ == '__main__':
    try:
        main()
    except (BreakdownError, OSError, ValueError) as error:
        print(f'BREAKDOWN FAIL: {error}')
        sys.exit(1)
