#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_fixed_def.py  The wires of some nets as a DEF of FIXED routing
# ----------------------------------------------------------------------------
# Usage: eco_fixed_def.py DESIGN.def NAMES.txt OUT.def
# Copies the header and, of the NETS section, the nets named in NAMES.txt
# (one a line, as the database names them) with their routing's type
# ROUTED written as FIXED. The parity ECO's route reads OUT.def back with
# read_def -floorplan_initialize (flow/scripts/eco_route.tcl).
import sys

HEADER = ('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'UNITS', 'DIEAREA')


def main(source, names_file, target):
    with open(names_file) as file:
        names = {line.rstrip('\n').replace('\\', '') for line in file if line.strip()}
    header = []
    kept = []
    found = set()
    state = 'header'
    keep = False
    with open(source) as file:
        for line in file:
            if state == 'header':
                if line.startswith(HEADER):
                    header.append(line)
                elif line.startswith('NETS '):
                    state = 'nets'
                continue
            if line.startswith('END NETS'):
                state = 'end'
                break
            if line.startswith('    - '):
                name = line.split()[1].replace('\\', '')
                keep = name in names
                if keep:
                    found.add(name)
            if keep:
                kept.append(line.replace('+ ROUTED ', '+ FIXED '))
    if state != 'end':
        sys.exit(f'eco_fixed_def.py: no complete NETS section in {source}')
    missing = names - found
    if missing:
        sys.exit(f'eco_fixed_def.py: {len(missing)} nets not in {source}, such as {sorted(missing)[0]}')
    with open(target, 'w') as file:
        file.writelines(header)
        file.write(f'NETS {len(found)} ;\n')
        file.writelines(kept)
        file.write('END NETS\nEND DESIGN\n')
    print(f'eco_fixed_def.py: {len(found)} nets written as FIXED to {target}', file=sys.stderr)


if __name__ == '__main__':
    if len(sys.argv) != 4:
        sys.exit(__doc__ or 'usage: eco_fixed_def.py DESIGN.def NAMES.txt OUT.def')
    main(*sys.argv[1:])
