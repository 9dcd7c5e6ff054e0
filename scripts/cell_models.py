#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_models.py     zero-delay Verilog models of kit cells from Liberty
# ------------------------------------------------------------------------------

import argparse
import gzip
import re
import sys

TOKEN = re.compile(
    r'(?P<group>[A-Za-z_]\w*)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<complex>[A-Za-z_]\w*)\s*\((?:[^()"]|"[^"]*")*\)\s*;'
    r'|(?P<simple>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n"]*?)[ \t]*(?:;|(?=\n))'
    r'|(?P<close>\})'
    r'|(?P<space>\s+|\\\n)',
    re.S)

KIT_CELL = re.compile(r'\b\w+_ASAP7_75t_(?:L|R|SL|SRAM)\b')

# Cells with no function and no signal pins, seen only in placed netlists
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$')

CLOCK_GATE_KINDS = ('latch_posedge', 'latch_posedge_precontrol')


class LibertyError(Exception):
    pass


# ==============================================================================
# Liberty reading
# ==============================================================================

def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    return re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)


def parse_cells(path, wanted):
    """Pins, functions and state groups of the wanted cells in one file."""
    text = read_text(path)
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name in wanted and name not in cells:
            cells[name] = parse_cell(text, match.end(), name, path)
    return cells


def parse_cell(text, start, name, path):
    cell = {'name': name, 'pins': {}, 'ff': None, 'latch': None,
            'statetable': False, 'clock_gate': None}
    stack = [('cell', name)]
    position = start
    while stack:
        match = TOKEN.match(text, position)
        if match is None:
            snippet = text[position:position + 60].replace('\n', ' ')
            raise LibertyError(f'{path}: cannot read cell {name} at "{snippet}"')
        position = match.end()
        if match.group('space') or match.group('complex'):
            continue
        if match.group('close'):
            stack.pop()
            continue
        if match.group('group'):
            kind = match.group('group')
            arguments = [item.strip().strip('"') for item in match.group('group_args').split(',')]
            stack.append((kind, arguments))
            if len(stack) == 2:
                if kind == 'pin':
                    cell['pins'][arguments[0]] = {}
                elif kind in ('ff', 'latch'):
                    cell[kind] = {'variables': arguments}
                elif kind == 'statetable':
                    cell['statetable'] = True
                elif kind == 'bus' or kind == 'bundle':
                    raise LibertyError(f'{path}: cell {name} has a {kind}, which is not modelled')
            continue
        key = match.group('simple')
        value = match.group('value').strip().strip('"')
        if len(stack) == 1 and key == 'clock_gating_integrated_cell':
            cell['clock_gate'] = value
        elif len(stack) == 2:
            kind, arguments = stack[1]
            if kind == 'pin':
                cell['pins'][arguments[0]][key] = value
            elif kind in ('ff', 'latch'):
                cell[kind][key] = value
    return cell


# ==============================================================================
# Boolean functions
# ==============================================================================

EXPRESSION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_]\w*)|(?P<constant>[01])|(?P<operator>[!()*&+|^']))")


def verilog_expression(function, known, cell_name):
    """Liberty function syntax to a Verilog expression over known names."""
    tokens = []
    position = 0
    function = function.strip()
    while position < len(function):
        match = EXPRESSION_TOKEN.match(function, position)
        if match is None:
            raise LibertyError(f'{cell_name}: cannot read function "{function}"')
        position = match.end()
        if match.group('name'):
            if match.group('name') not in known:
                raise LibertyError(f'{cell_name}: function "{function}" names unknown {match.group("name")}')
            tokens.append(('operand', match.group('name')))
        elif match.group('constant'):
            tokens.append(('operand', "1'b" + match.group('constant')))
        else:
            tokens.append(('operator', match.group('operator')))

    # Precedence: ' and ! bind tightest, then ^, then * or space, then +
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        kind, text = peek()
        if kind == 'operator' and text == '!':
            take()
            return f'(~{primary()})'
        if kind == 'operator' and text == '(':
            take()
            inner = disjunction()
            if peek() != ('operator', ')'):
                raise LibertyError(f'{cell_name}: unbalanced function "{function}"')
            take()
            result = f'({inner})'
        elif kind == 'operand':
            take()
            result = text
        else:
            raise LibertyError(f'{cell_name}: cannot read function "{function}"')
        while peek() == ('operator', "'"):
            take()
            result = f'(~{result})'
        return result

    def exclusive():
        result = primary()
        while peek() == ('operator', '^'):
            take()
            result = f'{result} ^ {primary()}'
        return result

    def conjunction():
        result = exclusive()
        while True:
            kind, text = peek()
            if kind == 'operator' and text in ('*', '&'):
                take()
                result = f'{result} & {exclusive()}'
            elif kind == 'operand' or (kind == 'operator' and text in ('(', '!')):
                result = f'{result} & {exclusive()}'
            else:
                return result

    def disjunction():
        result = conjunction()
        while peek() in (('operator', '+'), ('operator', '|')):
            take()
            result = f'{result} | {conjunction()}'
        return result

    expression = disjunction()
    if index != len(tokens):
        raise LibertyError(f'{cell_name}: trailing text in function "{function}"')
    return expression


# ==============================================================================
# Model writing
# ==============================================================================

def port_list(cell):
    inputs = []
    outputs = []
    for pin, attributes in cell['pins'].items():
        direction = attributes.get('direction')
        if direction == 'input':
            inputs.append(pin)
        elif direction == 'output':
            outputs.append(pin)
        elif direction != 'internal':
            raise LibertyError(f'{cell["name"]}: pin {pin} has direction {direction}')
    return inputs, outputs


def state_lines(cell, inputs):
    """Declarations and processes of a flip-flop or latch group."""
    name = cell['name']
    lines = []
    if cell['ff'] and cell['latch']:
        raise LibertyError(f'{name}: both a flip-flop and a latch')
    group = cell['ff'] or cell['latch']
    if group is None:
        return [], []
    variables = [item for item in group['variables'] if item]
    if len(variables) != 2:
        raise LibertyError(f'{name}: state group needs two variables')
    state, inverse = variables
    lines.append(f'  reg {state};')
    clear = group.get('clear')
    preset = group.get('preset')
    both = {'L': "1'b0", 'H': "1'b1", 'N': state, 'T': f'~{state}', 'X': "1'bx"}

    if clear:
        lines.append(f'  wire state_clear = {verilog_expression(clear, inputs, name)};')
    if preset:
        lines.append(f'  wire state_preset = {verilog_expression(preset, inputs, name)};')

    if cell['ff']:
        lines.append(f'  wire state_clock = {verilog_expression(group["clocked_on"], inputs, name)};')
        lines.append(f'  wire state_next = {verilog_expression(group["next_state"], inputs, name)};')
        events = ['posedge state_clock']
        if clear:
            events.append('posedge state_clear')
        if preset:
            events.append('posedge state_preset')
        lines.append(f'  always @({" or ".join(events)}) begin')
        assign = '<='
        update = f'    {state} <= state_next;'
    else:
        lines.append(f'  wire state_enable = {verilog_expression(group["enable"], inputs, name)};')
        lines.append(f'  wire state_data = {verilog_expression(group["data_in"], inputs, name)};')
        lines.append('  always_latch begin')
        assign = '='
        update = f'    if (state_enable) {state} = state_data;'

    if clear and preset:
        value = both.get(group.get('clear_preset_var1', 'X'), "1'bx")
        lines.append(f'    if (state_clear && state_preset) {state} {assign} {value};')
        lines.append(f'    else if (state_clear) {state} {assign} 1\'b0;')
        lines.append(f'    else if (state_preset) {state} {assign} 1\'b1;')
        lines.append('    else')
        lines.append('  ' + update)
    elif clear:
        lines.append(f'    if (state_clear) {state} {assign} 1\'b0;')
        lines.append('    else')
        lines.append('  ' + update)
    elif preset:
        lines.append(f'    if (state_preset) {state} {assign} 1\'b1;')
        lines.append('    else')
        lines.append('  ' + update)
    else:
        lines.append(update)
    lines.append('  end')

    # The inverse variable differs from ~state only with clear and preset both on
    if clear and preset:
        value = {'L': "1'b0", 'H': "1'b1"}.get(group.get('clear_preset_var2'), "1'bx")
        lines.append(f'  wire {inverse} = (state_clear && state_preset) ? {value} : ~{state};')
    else:
        lines.append(f'  wire {inverse} = ~{state};')
    return lines, variables


def clock_gate_lines(cell, inputs):
    """A latch that is open while the clock is low, ANDed with the clock."""
    name = cell['name']
    pins = cell['pins']
    clock = [pin for pin in inputs if pins[pin].get('clock_gate_clock_pin') == 'true']
    enable = [pin for pin in inputs if pins[pin].get('clock_gate_enable_pin') == 'true']
    test = [pin for pin in inputs if pins[pin].get('clock_gate_test_pin') == 'true']
    output = [pin for pin in pins if pins[pin].get('clock_gate_out_pin') == 'true']
    if cell['clock_gate'] not in CLOCK_GATE_KINDS or len(clock) != 1 or len(enable) != 1 or len(output) != 1:
        raise LibertyError(f'{name}: clock gate of kind {cell["clock_gate"]} is not modelled')
    condition = ' | '.join(enable + test)
    return [
        '  reg enable_latched;',
        '  always_latch begin',
        f'    if (!{clock[0]}) enable_latched = {condition};',
        '  end',
        f'  assign {output[0]} = {clock[0]} & enable_latched;',
    ], output


def cell_model(cell):
    name = cell['name']
    inputs, outputs = port_list(cell)
    ports = [f'input {pin}' for pin in inputs] + [f'output {pin}' for pin in outputs]
    lines = [f'module {name} ({", ".join(ports)});']

    if cell['statetable']:
        body, driven = clock_gate_lines(cell, inputs)
        lines += body
        remaining = [pin for pin in outputs if pin not in driven]
        if remaining:
            raise LibertyError(f'{name}: outputs {remaining} of a clock gate are not modelled')
    else:
        body, variables = state_lines(cell, inputs)
        lines += body
        known = set(inputs) | set(variables)
        for pin in outputs:
            function = cell['pins'][pin].get('function')
            if function is None:
                raise LibertyError(f'{name}: output {pin} has no function')
            lines.append(f'  assign {pin} = {verilog_expression(function, known, name)};')

    lines.append('endmodule')
    return '\n'.join(lines)


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description='Verilog models of the kit cells that netlists use')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('netlists', nargs='+')
    arguments = parser.parse_args()

    wanted = set()
    for netlist in arguments.netlists:
        with open(netlist) as handle:
            wanted |= set(KIT_CELL.findall(handle.read()))
    if not wanted:
        raise LibertyError('no kit cells found in ' + ' '.join(arguments.netlists))

    physical = {name for name in wanted if PHYSICAL.match(name)}
    cells = {}
    for path in arguments.liberty:
        cells.update(parse_cells(path, wanted - physical - set(cells)))

    missing = sorted(wanted - physical - set(cells))
    if missing:
        raise LibertyError('no Liberty cell for ' + ', '.join(missing))

    models = ['// Generated from Liberty functions, zero delay', '']
    for name in sorted(cells):
        models.append(cell_model(cells[name]))
        models.append('')
    for name in sorted(physical):
        models.append(f'module {name} ();\nendmodule\n')

    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(models))
    print(f'cell_models: {len(cells)} cells and {len(physical)} physical cells written to {arguments.output}')


if __name__ == '__main__':
    try:
        main()
    except (LibertyError, OSError) as error:
        print(f'cell_models: error: {error}', file=sys.stderr)
        sys.exit(1)
