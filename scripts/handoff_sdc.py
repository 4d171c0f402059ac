"""Plain hand-off SDC from the flow's constraints.

The flow's SDC files source sign-off's helper and count every port budget from
the register that it finds nearest the mean clock arrival. A chip's timing tool
has no such helper, so we write each mode's constraints once per corner with
that register's clock pin spelled out, as the level's session at that corner
applied them. The `check` command refuses an SDC that still needs Tcl beyond
plain constraint commands.
"""

import argparse
import re
import sys

HELPER = '/opt/signoff/sdc.tcl'
ARRIVAL_PROCS = ('at_mean_arrival', 'mean_clock_arrival')
VARIABLE_COMMANDS = {'set', 'unset', 'global', 'upvar', 'variable', 'array', 'append', 'lappend', 'incr'}
SCRIPT_COMMANDS = {'source', 'include', 'read_sdc', 'proc', 'if', 'for', 'foreach', 'while', 'eval',
                   'uplevel', 'namespace', 'rename', 'interp', 'package', 'load', 'exec', 'open', 'catch'}
VALUE_COMMANDS = ('get_ports', 'get_pins', 'get_clocks', 'get_cells', 'get_nets',
                  'all_inputs', 'all_outputs', 'all_clocks', 'all_registers')
SHOWN = 4


class SdcError(Exception):
    pass


class Command:
    def __init__(self, line, text, words):
        self.line = line
        self.text = text
        self.words = words


def split_script(text):
    """Comments, blank lines and commands of a Tcl script, in order.

    Each item is ('comment', line, text), ('blank', line, '') or
    ('command', line, Command). A command may run over several lines through
    braces, brackets, quotes or a backslash at the line's end.
    """
    items = []
    lines = text.split('\n')
    if lines and lines[-1] == '':
        lines.pop()
    index = 0
    while index < len(lines):
        first = index + 1
        stripped = lines[index].strip()
        if not stripped:
            items.append(('blank', first, ''))
            index += 1
            continue
        if stripped.startswith('#'):
            items.append(('comment', first, lines[index].rstrip()))
            index += 1
            continue
        gathered = lines[index]
        while not complete(gathered):
            index += 1
            if index >= len(lines):
                raise SdcError(f'line {first}: the command never closes its braces, brackets or quotes')
            gathered += '\n' + lines[index]
        index += 1
        for part in commands_of(gathered, first):
            items.append(('command', first, part))
    return items


def complete(text):
    braces = brackets = 0
    quoted = False
    position = 0
    while position < len(text):
        char = text[position]
        if char == '\\':
            position += 2
            continue
        if braces:
            braces += {'{': 1, '}': -1}.get(char, 0)
        elif char == '{':
            braces = 1
        elif char == '"':
            quoted = not quoted
        elif char == '[':
            brackets += 1
        elif char == ']' and brackets:
            brackets -= 1
        position += 1
    return not braces and not brackets and not quoted and not text.endswith('\\')


def commands_of(text, line):
    """Commands of one logical line, split into words as Tcl splits them."""
    found = []
    words = []
    start = 0
    position = 0
    length = len(text)
    while position <= length:
        while position < length and (text[position] in ' \t\n' or text.startswith('\\\n', position)):
            position += 2 if text[position] == '\\' else 1
        if position >= length or text[position] == ';':
            if words:
                found.append(Command(line, text[start:position].strip(), words))
            words = []
            position += 1
            start = position
            continue
        end = word_end(text, position, line)
        words.append(text[position:end])
        position = end
    return found


def word_end(text, position, line):
    expand = text.startswith('{*}', position)
    if expand:
        position += 3
    if position < len(text) and text[position] == '{' and not expand:
        depth = 0
        while position < len(text):
            char = text[position]
            if char == '\\':
                position += 2
                continue
            depth += {'{': 1, '}': -1}.get(char, 0)
            position += 1
            if depth == 0:
                if position < len(text) and text[position] not in ' \t\n;':
                    raise SdcError(f'line {line}: extra characters after a closing brace')
                return position
        raise SdcError(f'line {line}: unbalanced braces')
    if position < len(text) and text[position] == '"':
        position += 1
        while position < len(text) and text[position] != '"':
            position += 2 if text[position] == '\\' else 1
        return position + 1
    brackets = 0
    braces = 0
    while position < len(text):
        char = text[position]
        if char == '\\':
            position += 2
            continue
        if braces:
            braces += {'{': 1, '}': -1}.get(char, 0)
        elif char == '{' and brackets:
            braces = 1
        elif char == '[':
            brackets += 1
        elif char == ']':
            brackets -= 1
        elif char in ' \t\n;' and not brackets:
            break
        position += 1
    return position


def substitutions(word):
    """Names of the variables that Tcl would substitute in a word."""
    if word.startswith('{') and not word.startswith('{*}'):
        return []
    names = []
    braces = 0
    position = 0
    while position < len(word):
        char = word[position]
        if char == '\\':
            position += 2
            continue
        if braces:
            braces += {'{': 1, '}': -1}.get(char, 0)
        elif char == '{' and position and word[position - 1] != '$':
            braces = 1
        elif char == '$':
            match = re.match(r'\$(\{[^}]*\}|(?:::)?[A-Za-z0-9_]+(?:::[A-Za-z0-9_]+)*)', word[position:])
            if match:
                names.append(match.group(1).strip('{}'))
        position += 1
    return names


def nested_commands(word):
    """First words of the commands in brackets of a word, outside braces."""
    if word.startswith('{') and not word.startswith('{*}'):
        return []
    found = []
    braces = 0
    for position, char in enumerate(word):
        if braces:
            braces += {'{': 1, '}': -1}.get(char, 0)
        elif char == '{':
            braces = 1
        elif char == '[':
            match = re.match(r'\[\s*([^\s\[\]]+)', word[position:])
            if match:
                found.append(match.group(1))
    return found


def check_plain(text):
    """Problems that keep an SDC from being read without Tcl of its own."""
    problems = []
    try:
        items = split_script(text)
    except SdcError as error:
        return [str(error)]
    for kind, line, command in items:
        if kind != 'command':
            continue
        name = command.words[0]
        if name in SCRIPT_COMMANDS:
            problems.append(f'line {line}: {name} is a Tcl command, not a constraint')
        elif name in VARIABLE_COMMANDS and command.words[:2] != ['set', 'sdc_version']:
            problems.append(f'line {line}: {name} sets a Tcl variable')
        elif name in ARRIVAL_PROCS:
            problems.append(f'line {line}: {name} is a procedure of the flow')
        for word in command.words:
            if word.startswith('{*}'):
                problems.append(f'line {line}: {{*}} expands a list')
            for variable in substitutions(word):
                problems.append(f'line {line}: ${variable} reads a Tcl variable')
            for inner in nested_commands(word):
                if inner in ARRIVAL_PROCS or inner in SCRIPT_COMMANDS or inner in VARIABLE_COMMANDS:
                    problems.append(f'line {line}: [{inner} ...] runs Tcl of the flow')
    return problems


def reference_pins(applied):
    """{clock: pin} from the constraints that a session wrote back."""
    found = {}
    for line in applied.splitlines():
        if not re.match(r'set_(input|output)_delay ', line):
            continue
        clock = re.search(r'-clock \[get_clocks \{([^}]+)\}\]', line)
        pin = re.search(r'-reference_pin \[get_pins \{([^}]+)\}\]', line)
        if clock is None:
            continue
        found.setdefault(clock.group(1), set()).add(pin.group(1) if pin else None)
    pins = {}
    for clock, names in found.items():
        if None in names and len(names) > 1:
            raise SdcError(f'the applied constraints count {clock} from a register on some ports only')
        if len(names) > 1:
            raise SdcError(f'the applied constraints count {clock} from {len(names)} registers: {sorted(names)}')
        pins[clock] = names.pop()
    return pins


def rewrite(source, applied, corner, helper=HELPER, source_name='the flow\'s SDC'):
    """The source SDC with the helper, its procedures and all variables gone."""
    pins = reference_pins(applied)
    values = {}
    out = []
    for kind, line, command in split_script(source):
        if kind == 'blank':
            out.append('')
            continue
        if kind == 'comment':
            out.append(command)
            continue
        words = command.words
        name = words[0]
        if name == 'source':
            if len(words) != 2 or words[1].strip('{}"') != helper:
                raise SdcError(f'line {line}: only the helper {helper} can be left out, not {command.text}')
            continue
        if name == 'set':
            if len(words) != 3:
                raise SdcError(f'line {line}: set takes a name and one value here: {command.text}')
            values[words[1]] = variable_value(words[2], line, pins, corner)
            if values[words[1]][0] == 'words':
                out.extend(values[words[1]][2])
            continue
        if name in SCRIPT_COMMANDS or name in VARIABLE_COMMANDS:
            raise SdcError(f'line {line}: {name} can\'t be written as plain SDC')
        changed = False
        written = []
        for word in words:
            if word.startswith('{*}$'):
                kind_of, value = looked_up(values, word[4:], line)
                if kind_of != 'words':
                    raise SdcError(f'line {line}: {word} expands a single value')
                written.extend(value)
                changed = True
            elif re.fullmatch(r'\$[A-Za-z0-9_]+', word):
                kind_of, value = looked_up(values, word[1:], line)
                if kind_of != 'word':
                    raise SdcError(f'line {line}: {word} is a list of words, to be expanded with {{*}}')
                written.append(value)
                changed = True
            else:
                written.append(word)
        out.append(' '.join(written) if changed else command.text)
    header = first_comment(out)
    if header is not None:
        out[header] += f', {corner}'
        out.insert(header + 1, f'# Written by scripts/handoff_sdc.py from {source_name}')
    while out and out[-1] == '':
        out.pop()
    out += ['', '# Clock tree',
            '# The clocks are timed through the routed tree, as sign-off times the level.',
            'set_propagated_clock [all_clocks]']
    text = '\n'.join(out) + '\n'
    problems = check_plain(text)
    if problems:
        raise SdcError('the rewritten SDC is not plain: ' + '; '.join(problems))
    return text


def first_comment(lines):
    for index, line in enumerate(lines):
        if line.startswith('#'):
            return index
        if line:
            return None
    return None


def looked_up(values, name, line):
    if name not in values:
        raise SdcError(f'line {line}: ${name} is read before it is set')
    return values[name][:2]


def variable_value(word, line, pins, corner):
    """('words', list, comment lines) for a budget's clock words, or ('word', text, [])."""
    if substitutions(word):
        raise SdcError(f'line {line}: a value that reads other variables can\'t be inlined: {word}')
    match = re.fullmatch(r'\[\s*at_mean_arrival\s+(\S+?)\s*\]', word)
    if match:
        clock = match.group(1)
        if clock not in pins:
            raise SdcError(f'line {line}: the applied constraints give no budget of {clock}')
        pin = pins[clock]
        if pin is None:
            raise SdcError(f'line {line}: the applied constraints count {clock} from no register; '
                           'the session had no clock tree')
        comment = [f'# Every budget of {clock} counts from the clock pin of the register nearest',
                   f'# the mean clock arrival at {corner}, {pin}.']
        return 'words', ['-clock', clock, '-reference_pin', f'[get_pins {{{pin}}}]'], comment
    inner = nested_commands(word)
    if word.startswith('[') and word.endswith(']') and inner and inner[0] in VALUE_COMMANDS and \
            all(name in VALUE_COMMANDS for name in inner):
        return 'word', word, []
    raise SdcError(f'line {line}: only object lists and at_mean_arrival can be inlined, not {word}')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    commands = parser.add_subparsers(dest='command', required=True)
    write = commands.add_parser('rewrite', help='write the plain SDC of one mode at one corner')
    write.add_argument('--source', required=True, help="the flow's SDC")
    write.add_argument('--applied', required=True, help='the constraints that the session wrote back')
    write.add_argument('--corner', required=True)
    write.add_argument('--helper', default=HELPER, help='the helper that the source SDC reads')
    write.add_argument('--out', required=True)
    check = commands.add_parser('check', help='fail on an SDC that needs Tcl of its own')
    check.add_argument('files', nargs='+')
    arguments = parser.parse_args()

    if arguments.command == 'rewrite':
        try:
            with open(arguments.source) as handle:
                source = handle.read()
            with open(arguments.applied) as handle:
                applied = handle.read()
            text = rewrite(source, applied, arguments.corner, arguments.helper, arguments.source)
        except (OSError, SdcError) as error:
            print(f'Error: hand-off SDC: {error}')
            return 1
        with open(arguments.out, 'w') as handle:
            handle.write(text)
        print(f'wrote {arguments.out}')
        return 0

    failed = 0
    for path in arguments.files:
        try:
            with open(path) as handle:
                problems = check_plain(handle.read())
        except OSError as error:
            problems = [str(error)]
        if problems:
            failed += 1
            print(f'{path}: not plain, {len(problems)} problems')
            for problem in problems[:SHOWN]:
                print(f'    {problem}')
            if len(problems) > SHOWN:
                print(f'    and {len(problems) - SHOWN} more')
        else:
            print(f'{path}: plain')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
