#!/usr/bin/env python3
"""Writes good.def, a small placed layout with two spare groups, for tests/test_spares.py."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'scripts'))

from layout_reader import read_lef  # noqa: E402
from spare_list import read_pin_directions  # noqa: E402

KIT = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref', 'sg13g2_stdcell', 'lef')
LEFS = [os.path.join(KIT, 'sg13g2_tech.lef'), os.path.join(KIT, 'sg13g2_stdcell.lef')]
UNITS = 1000
ROW = 3780
SITE = 480

# Group as the layout script builds it: cell, kind, row
GROUP = [('flop', 'sg13g2_sdfrbpq_1', 0), ('xor', 'sg13g2_xor2_1', 0), ('and', 'sg13g2_and2_1', 0),
         ('xnor', 'sg13g2_xnor2_1', 1), ('nand', 'sg13g2_nand2_1', 1), ('nor', 'sg13g2_nor2_1', 1),
         ('mux', 'sg13g2_mux2_1', 1), ('delay', 'sg13g2_dlygate4sd3_1', 1), ('inverter', 'sg13g2_inv_1', 1),
         ('diode_0', 'sg13g2_antennanp', 1), ('diode_1', 'sg13g2_antennanp', 1),
         ('tie_0', 'sg13g2_tielo', 1), ('tie_1', 'sg13g2_tielo', 1)]

# Registers and logic of the base, at x in um on row 0
BASE = [('u_count.value', 'sg13g2_sdfrbpq_1', 10.08), ('u_count.carry', 'sg13g2_sdfrbpq_1', 150.24),
        ('u_state.mode', 'sg13g2_sdfrbpq_1', 380.16), ('_0101_', 'sg13g2_nand2_1', 170.4),
        ('hold1', 'sg13g2_dlygate4sd3_1', 180.0), ('clkbuf_0_clk', 'sg13g2_buf_8', 200.16)]
GROUP_X = (40.32, 300.0)


def main():
    _, macros = read_lef(LEFS)
    directions = read_pin_directions(LEFS)
    components, nets = [], {}

    def join(net, inst, pin):
        nets.setdefault(net, []).append((inst, pin))

    for name, master, x in BASE:
        components.append((name, master, round(x * UNITS), ROW, 'N'))
    flops = [name for name, master, x in BASE if master == 'sg13g2_sdfrbpq_1']
    join('clk', 'PIN', 'clk')
    join('clk', 'clkbuf_0_clk', 'A')
    for flop in flops:
        join('clock_leaf', flop, 'CLK')
        join('reset', flop, 'RESET_B')
        join('scan_en', flop, 'SCE')
    join('clock_leaf', 'clkbuf_0_clk', 'X')
    join('state', 'u_count.value', 'Q')
    join('state', '_0101_', 'A')
    join('state', '_0101_', 'B')
    join('next', '_0101_', 'Y')
    join('next', 'hold1', 'A')
    join('next_held', 'hold1', 'X')
    join('next_held', 'u_count.carry', 'D')

    chain = ['u_count.value', 'u_count.carry']
    for group, start in enumerate(GROUP_X):
        offsets = [round(start * UNITS), round(start * UNITS)]
        tied = 0
        for kind, master, line in GROUP:
            name = f'spare_{group}_{kind}'
            components.append((name, master, offsets[line], ROW * (1 + line), 'N' if line == 0 else 'FS'))
            offsets[line] += round(macros[master]['size'][0] * UNITS)
            if kind.startswith('tie'):
                join(f'spare_{group}_{kind}_net', name, 'L_LO')
                continue
            if kind.startswith('diode'):
                continue
            if kind == 'flop':
                pins = ['D']
                join('clock_leaf', name, 'CLK')
                join('reset', name, 'RESET_B')
                join('scan_en', name, 'SCE')
                chain.append(name)
            else:
                pins = [pin for pin, direction in directions[master].items() if direction == 'INPUT']
            for pin in pins:
                join(f'spare_{group}_tie_{tied // 8}_net', name, pin)
                tied += 1
    chain.append('u_state.mode')
    join('scan_in', 'PIN', 'scan_in')
    join('scan_in', chain[0], 'SCD')
    for index, (first, second) in enumerate(zip(chain, chain[1:])):
        join(f'scan_{index}', first, 'Q')
        join(f'scan_{index}', second, 'SCD')

    lines = ['# Written by make_cases.py', 'VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             'DESIGN spare_case ;', f'UNITS DISTANCE MICRONS {UNITS} ;', 'DIEAREA ( 0 0 ) ( 400000 22680 ) ;']
    for row in range(4):
        lines.append(f'ROW ROW_{row} CoreSite 5280 {ROW * (1 + row)} {"N" if row % 2 == 0 else "FS"} '
                     f'DO 800 BY 1 STEP {SITE} 0 ;')
    lines.append(f'COMPONENTS {len(components)} ;')
    for name, master, x, y, orient in components:
        lines.append(f'    - {name} {master} + PLACED ( {x} {y} ) {orient} ;')
    lines += ['END COMPONENTS', 'PINS 2 ;',
              '    - clk + NET clk + DIRECTION INPUT + USE CLOCK', '      + PORT',
              '        + LAYER Metal3 ( -130 -500 ) ( 130 500 )', '        + PLACED ( 0 5000 ) N ;',
              '    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL', '      + PORT',
              '        + LAYER Metal3 ( -130 -500 ) ( 130 500 )', '        + PLACED ( 0 9000 ) N ;',
              'END PINS', f'NETS {len(nets)} ;']
    for net, connections in nets.items():
        pins = ' '.join(f'( {inst} {pin} )' for inst, pin in connections)
        lines.append(f'    - {net} {pins} + USE {"CLOCK" if net.startswith("cl") else "SIGNAL"} ;')
    lines += ['END NETS', 'END DESIGN']
    with open(os.path.join(HERE, 'good.def'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
