# Global route parasitics against the routed extraction

import statistics
import sys

ESTIMATES = [('platform', 'Platform (setRC.tcl)'), ('wire_rc', 'flow/wire_rc.tcl')]
SRAM_READ = '/rd_out'
HEADER_KEYWORDS = {'*SPEF', '*DESIGN', '*DATE', '*VENDOR', '*PROGRAM', '*VERSION', '*DESIGN_FLOW', '*DIVIDER',
                   '*DELIMITER', '*BUS_DELIMITER', '*T_UNIT', '*L_UNIT'}
CAP_SCALE = {'FF': 1.0, 'PF': 1e3}
RES_SCALE = {'OHM': 1e-3, 'KOHM': 1.0}


def fail(message):
    sys.exit(f'rc-compare: {message}')


def read_paths(name):
    paths = []
    with open(name) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) == 12 and fields[0] == 'path' and fields[4::2] == ['slack', 'arrival', 'launch', 'capture']:
                paths.append({'start': fields[2], 'end': fields[3], 'slack': float(fields[5]), 'arrival': float(fields[7]),
                              'launch': None if fields[9] == '-' else float(fields[9]), 'points': []})
            elif len(fields) == 3 and fields[0] == 'point' and paths:
                paths[-1]['points'].append((fields[1], float(fields[2])))
            else:
                fail(f'unparsed line {number} of {name}: {line.strip()}')
    if not paths:
        fail(f'no paths in {name}')
    return paths


def read_clock(name):
    arrivals = {}
    with open(name) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3:
                fail(f'unparsed line {number} of {name}: {line.strip()}')
            arrivals[fields[0]] = (fields[1], float(fields[2]))
    return arrivals


def read_hold(name):
    slacks = {}
    with open(name) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 4 or fields[0] != 'hold':
                fail(f'unparsed line {number} of {name}: {line.strip()}')
            slacks[fields[1]] = float(fields[3])
    if not slacks:
        fail(f'no hold endpoints in {name}')
    return slacks


# Endpoint kinds of the hold comparison
def hold_kind(pin):
    if '/' not in pin:
        return 'port'
    if pin.rsplit('/', 1)[0].endswith('u_macro'):
        return 'sram'
    return {'SI': 'scan', 'D': 'data'}.get(pin.rsplit('/', 1)[1], 'other')


HOLD_KINDS = [('data', 'Flip-flop D'), ('scan', 'Flip-flop SI'), ('sram', 'SRAM input'), ('other', 'Other pin'),
              ('port', 'Output port')]


# The global route hold margins of the flow's settings
def hold_margins(config):
    margins = {}
    with open(config) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and fields[0] == 'export' and fields[2] == '=' and \
                    fields[1] in ('GRT_HOLD_MARGIN', 'GRT_SRAM_HOLD_MARGIN'):
                margins[fields[1]] = float(fields[3])
    if len(margins) != 2:
        fail(f'no GRT_HOLD_MARGIN and GRT_SRAM_HOLD_MARGIN in {config}')
    return margins['GRT_HOLD_MARGIN'], margins['GRT_SRAM_HOLD_MARGIN']


# Compare hold at the fast corner endpoint by endpoint, and replay repairs to a margin at global route
# A replayed endpoint keeps its own difference between the estimate and the extraction, so the replay
# shows what a margin would leave on the routed block if the repairs changed nothing else.
def hold_tables(folder, config):
    routed = read_hold(f'{folder}/routed/hold.txt')
    estimate = read_hold(f'{folder}/wire_rc/hold.txt')
    common = [pin for pin in routed if pin in estimate]
    if not common:
        fail('no hold endpoint in common between the routed and the wire_rc timing')
    kind_rows = []
    for kind, label in HOLD_KINDS:
        loss = [routed[pin] - estimate[pin] for pin in common if hold_kind(pin) == kind]
        if loss:
            kind_rows.append([label, str(len(loss)), spread(loss), '%+.1f' % min(loss),
                              str(sum(value < -5 for value in loss)),
                              str(sum(routed[pin] < 5 for pin in common if hold_kind(pin) == kind))])
    margin, sram_margin = hold_margins(config)
    replay_rows = []
    for flops, srams in ((10.0, 10.0), (margin, margin), (margin, sram_margin)):
        worst, short, repaired = None, 0, 0
        for pin in common:
            target = srams if hold_kind(pin) == 'sram' else flops
            repaired += estimate[pin] < target
            slack = max(estimate[pin], target) + routed[pin] - estimate[pin]
            worst = slack if worst is None else min(worst, slack)
            short += slack < 5
        replay_rows.append(['%.0f' % flops, '%.0f' % srams, str(repaired), '%+.1f' % worst, str(short)])
    return '\n'.join([
        f'Hold at the fast corner, every endpoint under 30 ps in both timings ({len(common)} in common, '
        f'{len(routed) - len(common)} only routed, {len(estimate) - len(common)} only at global route). Routed '
        f'less global route with flow/wire_rc.tcl, in ps as mean / standard deviation; worst routed hold '
        f'{min(routed.values()):+.1f} ps, at global route {min(estimate.values()):+.1f} ps:',
        '',
        table(['Endpoint', 'Count', 'Routed less estimate', 'Worst', 'Lost over 5 ps', 'Routed under 5 ps'],
              kind_rows),
        '',
        'Repairs to a hold margin at global route, replayed on these endpoints (margins in ps; the last row is '
        'the flow\'s setting):',
        '',
        table(['Flip-flops', 'SRAM inputs', 'Endpoints repaired', 'Routed worst', 'Routed under 5 ps'], replay_rows),
    ])


def read_wns(name):
    with open(name) as lines:
        fields = lines.read().split()
    if len(fields) != 2 or fields[0] != 'wns':
        fail(f'unparsed summary {name}')
    return float(fields[1])


# Sum the wire capacitance (fF) and resistance (kOhm) of each net
# Every capacitor is counted, so a routed net's coupling capacitance is taken as if it were grounded.
def read_spef(name):
    print(f'rc-compare: reading {name}', flush=True)
    names, nets = {}, {}
    section = net = None
    cap_scale = res_scale = None
    with open(name) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            keyword = fields[0] if fields else ''
            if not fields:
                continue
            elif keyword == '*C_UNIT' and fields[2] in CAP_SCALE:
                cap_scale = float(fields[1]) * CAP_SCALE[fields[2]]
            elif keyword == '*R_UNIT' and fields[2] in RES_SCALE:
                res_scale = float(fields[1]) * RES_SCALE[fields[2]]
            elif keyword in HEADER_KEYWORDS and section is None:
                pass
            elif keyword in ('*NAME_MAP', '*PORTS'):
                section = keyword
            elif keyword == '*D_NET':
                net = nets.setdefault(names.get(fields[1], fields[1]).replace('\\', ''), [0.0, 0.0, False])
                section = keyword
            elif keyword in ('*CONN', '*CAP', '*RES') and net is not None:
                section = keyword
            elif keyword == '*END' and net is not None:
                section = net = None
            elif section == '*NAME_MAP' and len(fields) == 2 and keyword.startswith('*'):
                names[keyword] = fields[1]
            elif section == '*PORTS' and len(fields) >= 2:
                pass
            elif section == '*CONN' and keyword in ('*I', '*P'):
                net[2] |= keyword == '*I' and fields[1].rsplit(':', 1)[-1] in ('CLK', 'clk')
            elif section == '*CAP' and len(fields) in (3, 4):
                net[0] += float(fields[-1])
            elif section == '*RES' and len(fields) == 4:
                net[1] += float(fields[-1])
            else:
                fail(f'unparsed line {number} of {name}: {line.strip()}')
    if cap_scale is None or res_scale is None or not nets:
        fail(f'no units or no nets in {name}')
    return {key: (cap * cap_scale, res * res_scale, clock) for key, (cap, res, clock) in nets.items()}


# Split a path's delay into net and cell delays
def stage_delays(points):
    net = cell = 0.0
    for (pin_a, time_a), (pin_b, time_b) in zip(points, points[1:]):
        if pin_a.rsplit('/', 1)[0] == pin_b.rsplit('/', 1)[0]:
            cell += time_b - time_a
        else:
            net += time_b - time_a
    return net, cell


def spread(values):
    if not values:
        return 'none'
    return '%+.1f / %.1f' % (statistics.mean(values), statistics.pstdev(values))


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [' '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return '\n'.join(lines + [rule])


def register_wns(paths):
    return min(path['slack'] for path in paths if SRAM_READ not in path['start'])


def main(folder, routed_spef, config):
    routed = read_paths(f'{folder}/routed/paths.txt')
    routed_wns = read_wns(f'{folder}/routed/summary.txt')
    routed_clock = read_clock(f'{folder}/routed/clock.txt')
    sram_count = sum(SRAM_READ in path['start'] for path in routed)

    # Compare each estimate with the routed figures, path by path and at every register clock pin
    timing_rows, stage_rows = [], []
    for values, label in ESTIMATES:
        estimate = read_paths(f'{folder}/{values}/paths.txt')
        wns = read_wns(f'{folder}/{values}/summary.txt')
        if len(estimate) != len(routed):
            fail(f'{len(estimate)} {values} paths against {len(routed)} routed ones')
        slack = {'register': [], 'sram': []}
        delay, net, cell = [], [], []
        for path, other in zip(routed, estimate):
            if [pin for pin, _ in other['points']] != [pin for pin, _ in path['points']]:
                fail(f'the {values} path to {path["end"]} takes other pins than the routed one')
            group = 'sram' if SRAM_READ in path['start'] else 'register'
            slack[group].append(other['slack'] - path['slack'])
            if group == 'register':
                if path['launch'] is not None:
                    delay.append((other['arrival'] - other['launch']) - (path['arrival'] - path['launch']))
                net_routed, cell_routed = stage_delays(path['points'])
                net_estimate, cell_estimate = stage_delays(other['points'])
                net.append(net_estimate - net_routed)
                cell.append(cell_estimate - cell_routed)
        clock = read_clock(f'{folder}/{values}/clock.txt')
        arrivals = {}
        for pin, (name, arrival) in routed_clock.items():
            if pin in clock:
                arrivals.setdefault(name, []).append(clock[pin][1] - arrival)
        if not arrivals:
            fail(f'no register clock pin in common between the routed and {values} timing')
        own_wns = register_wns(estimate)
        timing_rows.append([label, '%+.1f (%+.1f)' % (wns, wns - routed_wns),
                            '%+.1f (%+.1f)' % (own_wns, own_wns - register_wns(routed)),
                            spread(slack['register']), spread(slack['sram']),
                            spread(arrivals.get('core_clk', [])), spread(arrivals.get('ctl_clk', []))])
        stage_rows.append([label, spread(delay), spread(net), spread(cell),
                           '%+.1f / %+.1f' % (min(slack['register']), max(slack['register']))])
        if values == 'wire_rc':
            wire_rc_paths = estimate

    # Sum the wire capacitance and resistance of the nets that both have
    routed_nets = read_spef(routed_spef)
    wire_rows = []
    for values, label in ESTIMATES:
        estimate_nets = read_spef(f'{folder}/{values}_slow.spef')
        common = [name for name in routed_nets if name in estimate_nets]
        if not common:
            fail(f'no net in common between {routed_spef} and the {values} estimate')
        row = [label]
        for clock in (False, True):
            names = [name for name in common if routed_nets[name][2] == clock]
            for item in (0, 1):
                row.append('%.2f' % (sum(estimate_nets[name][item] for name in names) /
                                     sum(routed_nets[name][item] for name in names)))
        wire_rows.append(row)
        print(f'rc-compare: {len(common)} nets in common, {len(routed_nets) - len(common)} only routed, '
              f'{len(estimate_nets) - len(common)} only in the {values} estimate')

    # List the worst routed paths
    worst_rows = [[path['start'], path['end'], '%+.1f' % path['slack'], '%+.1f' % other['slack']]
                  for path, other in list(zip(routed, wire_rc_paths))[:10]]

    return '\n'.join([
        f'Routed reference: setup WNS {routed_wns:+.1f} ps, and {register_wns(routed):+.1f} ps without the paths that '
        f'start at an SRAM read output. Of the {len(routed)} worst endpoints, {len(routed) - sram_count} start at a '
        f'register or port and {sram_count} at an SRAM read output. Differences are the global route estimate less '
        f'the routed figure, in ps, as mean / standard deviation. Clock arrivals are taken at every register clock pin.',
        '',
        table(['Wire values', 'Setup WNS (error)', 'Without SRAM reads (error)', 'Slack, register paths',
               'Slack, SRAM read paths', 'core_clk arrival', 'ctl_clk arrival'], timing_rows),
        '',
        'Register and port paths by stage, estimate less routed, in ps as mean / standard deviation:',
        '',
        table(['Wire values', 'Path delay', 'Net delays', 'Cell delays', 'Slack, range'], stage_rows),
        '',
        'Wire capacitance and resistance summed over every net, estimate over extraction (clock nets are those '
        'with a register clock pin):',
        '',
        table(['Wire values', 'Signal C', 'Signal R', 'Clock C', 'Clock R'], wire_rows),
        '',
        'Worst routed endpoints, slack in ps, routed and at global route with flow/wire_rc.tcl:',
        '',
        table(['Start', 'End', 'Routed', 'Global route'], worst_rows),
        '',
        hold_tables(folder, config),
    ])


if __name__ == '__main__':
    if len(sys.argv) != 4:
        fail('usage: rc_compare.py OUTPUT_FOLDER ROUTED_SPEF FLOW_CONFIG')
    report = main(sys.argv[1], sys.argv[2], sys.argv[3])
    with open(f'{sys.argv[1]}/rc_table.rst', 'w') as output:
        output.write(report + '\n')
    print(report)
