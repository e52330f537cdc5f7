#!/usr/bin/env python3
# Worst tail of the rate bound

import functools

# Fill and byte checks of the command sequencer
NEXT_EXPLICIT_BITS = 87
NEXT_EXPLICIT_BYTES = 14
NEXT_IMPLICIT_BITS = 67
NEXT_IMPLICIT_BYTES = 83
FAST_DISTANCE_BITS = 63

# Cycles that a stop costs the next command, by the kind of its distance
STOP_COST = {"explicit": 5, "implicit": 2}
SLOW_COST = 2


def command(kind, copy, after_command_word, after_distance_word, bits):
    return {"kind": kind, "copy": copy, "after_command_word": after_command_word,
            "after_distance_word": after_distance_word, "bits": bits}


def short_codes():
    # Two-bit words, copies of 2 to 5 bytes without extra bits, ring codes or codes 16 to 21
    shapes = []
    for copy in range(2, 6):
        shapes.append(command("implicit", copy, 0, 0, 2))
        for extra in range(4):
            shapes.append(command("explicit", copy, 2 + extra, extra, 4 + extra))
    return shapes


def random_shapes():
    # Words of one bit or more, the shortest copies of each number of copy extra bits
    shapes = []
    for copy, copy_extra in ((2, 0), (10, 1), (14, 2)):
        for distance_word in (1, 2):
            for extra in (0, 1):
                after = copy_extra + distance_word + extra
                shapes.append(command("explicit", copy, after, extra, 1 + after))
    return shapes


def long_near_copies():
    # One-bit words, copies of 22 to 69 bytes with 3 or 4 extra bits
    shapes = []
    for copy, copy_extra in ((22, 3), (38, 4)):
        shapes.append(command("implicit", copy, copy_extra, 0, 1 + copy_extra))
        for extra in (0, 1):
            after = copy_extra + 1 + extra
            shapes.append(command("explicit", copy, after, extra, 1 + after))
    return shapes


def worst_tail(shapes, ends_input, stops_counted=True):
    # Place commands backwards from the end of the meta-block. The end of the input follows the padding
    # of the last byte when the meta-block ends it.
    byte_cap = NEXT_IMPLICIT_BYTES
    bit_cap = NEXT_EXPLICIT_BITS + 24
    best = 0
    for padding in range(8 if ends_input else 1):

        @functools.lru_cache(maxsize=None)
        def tail(bytes_after, bits_after, next_kind):
            result = 0
            for shape in shapes:
                cost = 0
                if shape["kind"] == "implicit":
                    stopped = (bytes_after + shape["copy"] < NEXT_IMPLICIT_BYTES or
                               (ends_input and shape["after_command_word"] + bits_after < NEXT_IMPLICIT_BITS))
                else:
                    stopped = (bytes_after < NEXT_EXPLICIT_BYTES or
                               (ends_input and shape["after_distance_word"] + bits_after < NEXT_EXPLICIT_BITS))
                    if ends_input and shape["after_command_word"] + bits_after < FAST_DISTANCE_BITS:
                        cost += SLOW_COST
                if stopped and stops_counted and next_kind is not None:
                    cost += STOP_COST[next_kind]
                more_bytes = min(bytes_after + shape["copy"], byte_cap)
                more_bits = min(bits_after + shape["bits"], bit_cap)
                if cost == 0 and more_bytes == byte_cap and more_bits == bit_cap:
                    continue
                result = max(result, cost + tail(more_bytes, more_bits, shape["kind"]))
            return result

        best = max(best, tail(0, padding, None))
    return best


def main():
    # The long near copies count no stop, since every history gap covers it
    classes = [("short codes", short_codes(), True), ("random code shapes", random_shapes(), True),
               ("long near copies", long_near_copies(), False)]
    for name, shapes, stops_counted in classes:
        ends = worst_tail(shapes, True, stops_counted)
        goes_on = worst_tail(shapes, False, stops_counted)
        print("rate_tail: %-20s %4d cycles when the meta-block ends the input, %4d when the input goes on"
              % (name, ends, goes_on))


if __name__ == "__main__":
    main()
