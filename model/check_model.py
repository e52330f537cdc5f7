#!/usr/bin/env python3
# Reference model self-check

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
VECTORS = os.path.join(ROOT, "tests", "cases", "vectors")

sys.path.insert(0, HERE)
import dce_model


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words[1:1 + words[0]]


def case_names():
    names = []
    with open(os.path.join(VECTORS, "index.txt")) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                names.append(line.split()[0])
    return names


def check_case(name, corrupt):
    base = os.path.join(VECTORS, name)
    with open(base + ".br", "rb") as handle:
        stream = bytearray(handle.read())

    # Flip one bit mid-stream
    if corrupt:
        stream[len(stream) // 2] ^= 0x10

    expected_tokens = read_hex(base + ".tok.hex")
    expected_tails = [word.to_bytes(24, "little") for word in read_hex(base + ".tail.hex")]
    last_kind = (expected_tokens[-1] >> 54) & 7
    last_code = expected_tokens[-1] & 15
    invalid = last_kind == dce_model.KIND_EVENT and last_code == dce_model.EVENT_ERROR

    # A case whose tokens stop before END_STREAM or an EVENT token holds a stream cut short
    cut = last_kind not in (dce_model.KIND_END_STREAM, dce_model.KIND_EVENT)

    reference = dce_model.reference_output(stream)
    model = dce_model.decode(stream, reference)
    faults = []

    # Compare with the reference decoder
    if invalid:
        if reference is not None:
            faults.append("reference decoder accepts a stream expected invalid")
        if model.error is None or model.truncated:
            faults.append("model finds no fault in a stream expected invalid")
    elif cut:
        if reference is not None:
            faults.append("reference decoder accepts a stream expected cut short")
        if not model.truncated:
            faults.append("model finds no early end in a stream expected cut short")
    else:
        if reference is None:
            faults.append("reference decoder rejects the stream")
        if model.error is not None:
            faults.append("model error: %s at bit %d" % model.error)
        if reference is not None and bytes(model.output) != reference:
            faults.append("output differs from the reference decoder")

    # Compare with the vectors
    tokens = dce_model.pack_tokens(model.lane_tokens())
    if tokens != expected_tokens:
        index = next((i for i, (a, b) in enumerate(zip(tokens, expected_tokens)) if a != b),
                     min(len(tokens), len(expected_tokens)))
        faults.append("tokens differ from the vectors at token %d" % (index + 1))
    if model.lane_tails() != expected_tails:
        faults.append("tail words differ from the vectors")

    dictionary_bytes = sum(count for _, count in model.dictionary_spans)
    summary = "%d bytes out, %d decoded, %d from dictionary words, %d tokens" % (
        len(model.output), len(model.output) - dictionary_bytes, dictionary_bytes, len(tokens))
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description="Check the model against the reference decoder and the vectors.")
    parser.add_argument("cases", nargs="*", help="case names (default: every case in the index)")
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of each stream before the check")
    arguments = parser.parse_args()

    try:
        import brotli  # noqa: F401
    except ImportError:
        print("FAIL: the brotli package is not installed (pip install brotli)")
        return 1

    names = arguments.cases or case_names()
    if not names:
        print("FAIL: no cases found")
        return 1

    passed = 0
    failed = 0
    for number, name in enumerate(names, start=1):
        try:
            faults, summary = check_case(name, arguments.corrupt)
        except (OSError, ValueError, dce_model.ModelError) as fault:
            faults, summary = ["cannot check: %s" % fault], ""
        if faults:
            failed += 1
            print("[%d/%d] %s FAIL" % (number, len(names), name))
            for fault in faults:
                print("    %s" % fault)
        else:
            passed += 1
            print("[%d/%d] %s ok, %s" % (number, len(names), name, summary))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
