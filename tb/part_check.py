#!/usr/bin/env python3
# ============================================================================
# part_check.py  Partition testbench trace against the reference model
# ============================================================================
#
# Trace lines, numbers hex where marked:
#
#   W bank addr data         coefficient word, data hex
#   P symbol rbs passes clear wh_bank qam steps
#                            symbol admitted, steps hex {step3, step2, step1}
#   Y symbol addr data       sample beat at local subcarrier addr, data hex
#   Z data                   eq_data {z_q, z_i}, hex
#
# Usage: part_check.py TRACE

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import sic_model as model  # noqa: E402

LOCAL_RBS = 20
PORTS = model.PORTS
SUBCARRIERS = model.RB_SUBCARRIERS


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_trace(path):
    words = [{}, {}]
    symbols = []
    outputs = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "W":
                    words[int(fields[1])][int(fields[2])] = int(fields[3], 16)
                elif fields[0] == "P":
                    if int(fields[1]) != len(symbols):
                        fail(f"line {number}: symbol {fields[1]} out of order")
                    symbols.append(dict(rbs=int(fields[2]), passes=int(fields[3]), clear=int(fields[4]),
                                        wh_bank=int(fields[5]), qam=int(fields[6]), steps=int(fields[7], 16),
                                        samples={}))
                elif fields[0] == "Y":
                    symbols[int(fields[1])]["samples"][int(fields[2])] = int(fields[3], 16)
                elif fields[0] == "Z":
                    data = int(fields[1], 16)
                    outputs.append((model.signed(data, 16), model.signed(data >> 16, 16)))
                else:
                    fail(f"line {number}: cannot read '{line.strip()}'")
            except (IndexError, ValueError):
                fail(f"line {number}: cannot read '{line.strip()}'")
    if not symbols:
        fail(f"{path} holds no symbol")
    return words, symbols, outputs


def expected_outputs(words, symbols):
    c = [[None] * PORTS for _ in range(LOCAL_RBS)]
    zero = [False] * LOCAL_RBS
    expected = []
    for number, symbol in enumerate(symbols):
        if symbol["clear"]:
            zero = [True] * LOCAL_RBS
        bank = words[symbol["wh_bank"]]
        for index in range(symbol["passes"]):
            step = symbol["steps"] >> (8 * index) & 0xFF
            last = index == symbol["passes"] - 1
            for rb in range(symbol["rbs"]):
                subcarriers = [model.unpack_sample(symbol["samples"].get(SUBCARRIERS * rb + j, 0))
                               for j in range(SUBCARRIERS)]
                coefs = []
                for port in range(PORTS):
                    if PORTS * rb + port not in bank:
                        fail(f"symbol {number}: coefficient word {PORTS * rb + port} of bank {symbol['wh_bank']} "
                             "never written")
                    coefs.append(model.unpack_coef(bank[PORTS * rb + port]))
                cvals = [(0, 0) if zero[rb] else c[rb][port] for port in range(PORTS)]
                if None in cvals:
                    fail(f"symbol {number}: RB {rb} reads a leakage estimate that no pass has written")
                zs, c[rb] = model.rb_pass(subcarriers, coefs, cvals, symbol["qam"], step)
                zero[rb] = False
                if last:
                    expected += [(number, SUBCARRIERS * rb + j, z) for j, z in enumerate(zs)]
    return expected


def main():
    if len(sys.argv) != 2:
        fail("usage: part_check.py TRACE")
    words, symbols, outputs = read_trace(sys.argv[1])
    expected = expected_outputs(words, symbols)
    for position, (seen, (number, index, z)) in enumerate(zip(outputs, expected)):
        if seen != z:
            fail(f"output {position} (symbol {number}, local subcarrier {index}): z {seen}, model {z}")
    if len(outputs) != len(expected):
        fail(f"{len(outputs)} output subcarriers, model {len(expected)}")
    print(f"{len(outputs)} output subcarriers of {len(symbols)} symbols match the model")


if __name__ == "__main__":
    main()
