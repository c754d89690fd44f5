#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_reserved.py    Reserved B0 logic kept in the A0 netlist
# ----------------------------------------------------------------
"""Usage: check_reserved.py NETLIST

The metal-only revision B0 reuses the 32 overlay flip-flops of the window
metadata (both copies) and the read-data bit 15 that STATUS shares with
other registers. Synthesis must keep both in A0.
"""

import re
import sys

FLOP = re.compile(r'^\s*(sg13g2_s?dfr\w+)\s+(\S+)\s*\(')
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[\w\[\]\.$]+)\s*\)')


def read_instances(path):
    instances = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$', line)
            if match and match.group(1) not in ('module', 'wire', 'input', 'output', 'assign'):
                current = {'cell': match.group(1), 'name': match.group(2), 'pins': {}}
                instances.append(current)
                continue
            if current is not None:
                for pin, net in PIN.findall(line):
                    current['pins'][pin] = net.strip()
                if line.strip() == ');':
                    current = None
    return instances


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    instances = read_instances(sys.argv[1])
    if not instances:
        print('FAIL no cell instance read from', sys.argv[1])
        return 1

    flop_outputs = {}
    flop_names = set()
    drivers = {}
    for inst in instances:
        for pin, net in inst['pins'].items():
            if pin in ('Q', 'X', 'Y', 'L_HI', 'L_LO', 'GCLK', 'Q_N'):
                drivers[net] = inst
        if re.match(r'sg13g2_s?dfr', inst['cell']) and 'Q' in inst['pins']:
            flop_outputs[inst['pins']['Q']] = inst
            flop_names.add(re.sub(r'\$.*', '', inst['name']).rstrip())

    passed = 0
    failed = 0

    # overlay bits, written and active copies
    for copy in ('meta_written', 'meta_active'):
        missing = []
        for window in range(16):
            register = '\\u_config_regs.%s[%d]' % (copy, 8 * window + 2)
            if register not in flop_names:
                missing.append(window)
        if missing:
            print('FAIL overlay flip-flops of %s missing for windows %s' % (copy, missing))
            failed += 1
        else:
            print('PASS 16 overlay flip-flops of %s' % copy)
            passed += 1

    # read-data bit 15 shared by STATUS
    net = '\\acc_rdata[15]'
    flop = flop_outputs.get(net)
    if flop is None:
        print('FAIL read-data bit 15 has no register')
        failed += 1
    else:
        source = drivers.get(flop['pins'].get('D', ''))
        while source is not None and re.match(r'sg13g2_buf_', source['cell']):
            source = drivers.get(source['pins'].get('A', ''))
        if source is None or source['cell'].startswith('sg13g2_tie'):
            print('FAIL read-data bit 15 register is tied or undriven')
            failed += 1
        else:
            print('PASS read-data bit 15 register driven by %s' % source['cell'])
            passed += 1

    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
