#!/usr/bin/env python3
import argparse
import sys

COLUMNS = ['chain', 'position', 'instance', 'cell', 'clock']


def read_chains(path, count, lockup_cell):
    chains = {chain: [] for chain in range(count)}
    with open(path) as handle:
        lines = [line.rstrip('\n') for line in handle if line.strip() and not line.startswith('#')]
    if not lines or lines[0].split('\t') != COLUMNS:
        raise ValueError(f'{path}: the first line must name the columns {" ".join(COLUMNS)}')

    for number, line in enumerate(lines[1:], start=2):
        fields = line.split('\t')
        if len(fields) != len(COLUMNS):
            raise ValueError(f'{path}: line {number} has {len(fields)} fields')
        chain, position, instance, cell, clock = fields
        if not chain.isdigit() or int(chain) not in chains:
            raise ValueError(f'{path}: line {number} names chain {chain}')
        rows = chains[int(chain)]
        if not position.isdigit() or int(position) != len(rows):
            raise ValueError(f'{path}: line {number} has position {position}, expected {len(rows)}')
        if clock not in ('clk', 'pclk'):
            raise ValueError(f'{path}: line {number} has clock {clock}')
        rows.append((instance, cell, clock))

    lengths = []
    for chain, rows in chains.items():
        if not rows:
            raise ValueError(f'{path}: chain {chain} is empty')
        clocks = [clock for _, _, clock in rows]
        if 'clk' in clocks and 'pclk' in clocks[clocks.index('clk'):]:
            raise ValueError(f'{path}: chain {chain} has pclk cells after clk cells')
        lockups = [index for index, (_, cell, _) in enumerate(rows) if cell == lockup_cell]
        pclk_count = clocks.count('pclk')
        if len(lockups) > 1 or (lockups and lockups[0] != pclk_count - 1):
            raise ValueError(f'{path}: chain {chain} has a lockup latch out of place')
        if pclk_count and 'clk' in clocks and not lockups:
            raise ValueError(f'{path}: chain {chain} goes from pclk to clk without a lockup latch')
        lengths.append(len(rows) - len(lockups))
    return lengths


def main():
    parser = argparse.ArgumentParser(description='Scan chain lengths as simulator plusargs')
    parser.add_argument('chain_file')
    parser.add_argument('--chains', type=int, default=8)
    parser.add_argument('--lockup-cell', required=True)
    arguments = parser.parse_args()
    try:
        lengths = read_chains(arguments.chain_file, arguments.chains, arguments.lockup_cell)
    except (OSError, ValueError) as error:
        print(f'scan chains: {error}', file=sys.stderr)
        return 1
    print(' '.join(f'+length{chain}={length}' for chain, length in enumerate(lengths)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
