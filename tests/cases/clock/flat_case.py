"""Small two-level case of the flat timing check, written into a folder at test time."""

import os

INSTANCES = ['u_carrier0', 'u_carrier1', 'u_carrier2', 'u_carrier3']
HERE = os.path.dirname(os.path.abspath(__file__))

PARTITION_NETLIST = """module case_carrier (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_local;
  wire stage;
  sg13g2_buf_4 u_clock (.A(clk), .X(clk_local));
  sg13g2_dfrbpq_1 u_first (.CLK(clk_local), .D(d), .RESET_B(1'b1), .Q(stage));
  sg13g2_dfrbpq_1 u_last (.CLK(clk_local), .D(stage), .RESET_B(1'b1), .Q(q));
endmodule
"""


def top_netlist():
    lines = ['module case_top (clk, scan_en, d_in, q_out);',
             '  input clk;', '  input scan_en;', '  input d_in;', f'  output [{len(INSTANCES) - 1}:0] q_out;',
             '  wire clk_root;', '  wire launch;']
    lines += [f'  wire answer{index};' for index in range(len(INSTANCES))]
    lines.append('  sg13g2_buf_8 u_root (.A(clk), .X(clk_root));')
    lines.append("  sg13g2_dfrbpq_1 u_launch (.CLK(clk_root), .D(d_in), .RESET_B(1'b1), .Q(launch));")
    # Last stage of a reset synchronizer, which drives nothing in this case
    lines.append("  sg13g2_dfrbpq_1 u_sync (.CLK(clk_root), .D(d_in), .RESET_B(1'b1), .Q());")
    for index, instance in enumerate(INSTANCES):
        lines.append(f'  case_carrier {instance} (.clk(clk_root), .d(launch), .q(answer{index}));')
        lines.append(f"  sg13g2_dfrbpq_1 u_capture{index} (.CLK(clk_root), .D(answer{index}), "
                     f".RESET_B(1'b1), .Q(q_out[{index}]));")
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def spef(design, nets):
    """A SPEF with one star network a net: (name, driver, loads, ohms, picofarads)."""
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM "flat_case.py"',
             '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', '*DIVIDER /', '*DELIMITER :',
             '*BUS_DELIMITER []', '*T_UNIT 1 NS', '*C_UNIT 1 PF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '']
    for name, driver, loads, ohms, farads in nets:
        lines.append(f'*D_NET {name} {farads:g}')
        lines.append('*CONN')
        for pin, direction in [(driver, 'O')] + [(load, 'I') for load in loads]:
            if ':' in pin:
                lines.append(f'*I {pin} {direction}')
            else:
                lines.append(f'*P {pin} {"I" if direction == "O" else "O"}')
        lines.append('*CAP')
        lines.append(f'1 {name}:1 {farads:g}')
        lines.append('*RES')
        lines.append(f'1 {driver} {name}:1 {ohms / 2:g}')
        for index, load in enumerate(loads, start=2):
            lines.append(f'{index} {name}:1 {load} {ohms / 2:g}')
        lines.append('*END')
        lines.append('')
    return '\n'.join(lines)


def top_nets():
    count = len(INSTANCES)
    return [
        ('clk', 'clk', ['u_root:A'], 20.0, 0.005),
        ('clk_root', 'u_root:X', ['u_launch:CLK', 'u_sync:CLK'] + [f'u_capture{index}:CLK' for index in range(count)]
         + [f'{instance}:clk' for instance in INSTANCES], 100.0, 0.040),
        ('d_in', 'd_in', ['u_launch:D', 'u_sync:D'], 20.0, 0.003),
        ('launch', 'u_launch:Q', [f'{instance}:d' for instance in INSTANCES], 300.0, 0.030),
    ] + [(f'answer{index}', f'{instance}:q', [f'u_capture{index}:D'], 150.0, 0.010)
         for index, instance in enumerate(INSTANCES)] + [
        (f'q_out[{index}]', f'u_capture{index}:Q', [f'q_out[{index}]'], 50.0, 0.004) for index in range(count)]


def partition_nets(input_ohms, input_pf):
    return [
        ('clk', 'clk', ['u_clock:A'], 30.0, 0.004),
        ('clk_local', 'u_clock:X', ['u_first:CLK', 'u_last:CLK'], 40.0, 0.006),
        ('d', 'd', ['u_first:D'], input_ohms, input_pf),
        ('stage', 'u_first:Q', ['u_last:D'], 30.0, 0.003),
        ('q', 'u_last:Q', ['q'], 30.0, 0.003),
    ]


def write_case(folder, bad=False, drop_top_net=None, drop_partition_net=None):
    """Writes the case and returns the settings that the flat timing check takes."""
    kit = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref', 'sg13g2_stdcell', 'lib')
    os.makedirs(folder, exist_ok=True)
    files = {'top.v': top_netlist(), 'carrier.v': PARTITION_NETLIST}
    # The top launches one word into four copies of the partition and captures
    # each copy's answer. The bad case puts 4 mm of thin metal (about 8 kohm
    # and 0.8 pF) between each copy's input port and its first register. Only
    # the partition's own file holds that wire, so setup fails at the slow
    # corner only when that file is read for every copy. Netlists and
    # parasitics are written here rather than kept in the repository.
    wire = (8000.0, 0.8) if bad else (30.0, 0.003)
    for corner, scale in (('slow', 1.1), ('fast', 0.9)):
        top = [(name, driver, loads, ohms * scale, farads * scale)
               for name, driver, loads, ohms, farads in top_nets() if name != drop_top_net]
        files[f'top_{corner}.spef'] = spef('case_top', top)
        files[f'carrier_{corner}.spef'] = spef('case_carrier', [
            (name, driver, loads, ohms * scale, farads * scale)
            for name, driver, loads, ohms, farads in partition_nets(*wire) if name != drop_partition_net])
    for name, text in files.items():
        with open(os.path.join(folder, name), 'w') as handle:
            handle.write(text)
    return {
        'THREADS': '1',
        'FLAT_OUT': os.path.join(folder, 'flat'),
        'FLAT_TIMEOUT': '120',
        'FLAT_TOP': 'case_top',
        'FLAT_PARTITION': 'case_carrier',
        'FLAT_PARTITION_INSTANCES': ' '.join(INSTANCES),
        'FLAT_PARTITION_CLOCK_PORT': 'clk',
        'FLAT_SYNCHRONIZER': 'u_sync/CLK',
        'FLAT_TOP_NETLIST': os.path.join(folder, 'top.v'),
        'FLAT_PARTITION_NETLIST': os.path.join(folder, 'carrier.v'),
        'FLAT_SDC_FUNC': os.path.join(HERE, 'flat_func.sdc'),
        'FLAT_SDC_SHIFT': os.path.join(HERE, 'flat_shift.sdc'),
        'FLAT_CORNER_SLOW': 'slow_1p08V_125C',
        'FLAT_CORNER_FAST': 'fast_1p32V_m40C',
        'FLAT_LIBERTY_SLOW': os.path.join(kit, 'sg13g2_stdcell_slow_1p08V_125C.lib'),
        'FLAT_LIBERTY_FAST': os.path.join(kit, 'sg13g2_stdcell_fast_1p32V_m40C.lib'),
        'FLAT_TOP_SPEF_SLOW': os.path.join(folder, 'top_slow.spef'),
        'FLAT_TOP_SPEF_FAST': os.path.join(folder, 'top_fast.spef'),
        'FLAT_PARTITION_SPEF_SLOW': os.path.join(folder, 'carrier_slow.spef'),
        'FLAT_PARTITION_SPEF_FAST': os.path.join(folder, 'carrier_fast.spef'),
    }
