#!/usr/bin/env python3
"""Compares the endpoint slack tables of scripts/correlation.tcl."""

import argparse
import statistics
import sys


def read_table(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 2:
                sys.exit(f'{path}:{number}: unparsed line {line.strip()!r}')
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f'{path}: no endpoints')
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--folder', required=True)
    parser.add_argument('--paths', type=int, default=100)
    args = parser.parse_args()
    columns = ['router', 'stage', 'extracted', 'signoff_library']
    tables = {column: read_table(f'{args.folder}/{column}.tsv') for column in columns}

    # The worst endpoints as sign-off's parasitics and the kit's Liberty see them
    reference = tables['extracted']
    worst = sorted(reference, key=reference.get)[:args.paths]
    missing = [end for end in worst if any(end not in tables[column] for column in columns)]
    if missing:
        sys.exit(f'{len(missing)} of the worst endpoints are missing from a table, first {missing[0]}')

    rows = []
    for column in ('router', 'stage', 'signoff_library'):
        differences = [tables[column][end] - reference[end] for end in worst]
        rows.append((column, statistics.mean(differences), min(differences), max(differences)))
    with open(f'{args.folder}/summary.txt', 'w') as summary:
        for column in columns:
            line = f'{column} worst {min(tables[column].values()):.4f} ns'
            print(line)
            summary.write(line + '\n')
        for column, mean, low, high in rows:
            line = (f'{column} minus extracted over the worst {len(worst)} endpoints: '
                    f'mean {mean:+.4f}, least {low:+.4f}, most {high:+.4f} ns')
            print(line)
            summary.write(line + '\n')


if __name__ == '__main__':
    main()
