# Command-rate streams

import random

import brotli_writer as writer
import dce_model as model
import inputs
from brotli_writer import Command, Complex, MetaBlock, Stream
from hand_cases import Ring, finish

SEEDS = [1, 2, 3, 4]
COMMANDS = 300
WINDOW_BITS = 22


def random_code(generator, used, alphabet, spare):
    # Weigh the used symbols and a few unused ones over four decades, so that code
    # lengths spread up to 15 bits
    symbols = set(used)
    while len(symbols) < min(alphabet, len(used) + spare):
        symbols.add(generator.randrange(alphabet))
    weights = [0] * alphabet
    for symbol in symbols:
        weights[symbol] = int(10 ** generator.uniform(0, 4))
    return Complex(writer.huffman_lengths(weights, 15))


def command_symbols(commands):
    symbols = set()
    insert_code, _ = writer.length_code(0, model.INSERT_BASE, model.INSERT_EXTRA)
    for item in commands:
        copy_code, _ = writer.length_code(item.copy, model.COPY_BASE, model.COPY_EXTRA)
        symbols.add(writer.command_symbol(insert_code, copy_code, item.implicit))
    return symbols


def start_stream(generator):
    # Open with uncompressed text, so that every distance of the command run has bytes behind it
    stream = Stream(WINDOW_BITS)
    stream.uncompressed(inputs.english(generator.randrange(200, 300), generator.randrange(1000)))
    return stream


def end_stream(stream, block, seed):
    # End the stream with the command run for odd seeds. For even seeds a literal meta-block follows, so
    # that the last commands meet the end of the meta-block but not the end of the input.
    if seed % 2:
        stream.compressed(block, last=True)
        return
    stream.compressed(block)
    stream.uncompressed(inputs.english(200, seed))
    stream.empty_last()


def ending(seed):
    return "; the run ends the stream" if seed % 2 else "; 200 literals follow the run"


def explicit_distance(generator, code, ring):
    # Pick a distance of one distance code, NPOSTFIX 0 and NDIRECT 0
    if code < 16:
        return ("code", code), ring.value(code)
    extra_bits = (code - 16) // 2 + 1
    first = ((2 + ((code - 16) & 1)) << extra_bits) - 3
    distance = generator.randrange(first, first + (1 << extra_bits))
    return ("distance", distance), distance


def short_codes(seed):
    generator = random.Random(700 + seed)
    stream = start_stream(generator)
    ring = Ring(stream)

    # Four distance codes among the first ring codes and the explicit codes of distances 1 to 28
    while True:
        codes = generator.sample([0, 1, 2, 3, 16, 17, 18, 19, 20, 21], 4)
        if any(code >= 16 for code in codes):
            break
    commands = []
    for _ in range(COMMANDS):
        copy = generator.randrange(2, 6)
        choices = [code for code in codes if code >= 16 or ring.valid(code)]
        distance, value = explicit_distance(generator, generator.choice(choices), ring)
        commands.append(Command(b"", copy, distance))
        ring.copy(value, copy, distance[1] if distance[0] == "code" else None)
    end_stream(stream, MetaBlock(commands), seed)
    return finish(stream, "rate_short_codes_%d" % seed,
                  "%d commands without literals, copies of 2 to 5 bytes, four command and four distance "
                  "symbols (codes %s)%s" % (COMMANDS, " ".join(str(code) for code in sorted(codes)), ending(seed)))


def random_shapes(seed):
    generator = random.Random(710 + seed)
    stream = start_stream(generator)
    ring = Ring(stream)

    # Ring, near and far distances at random. No distance is implicit, because such a command takes three
    # cycles for its two symbols and would hide the others.
    commands = []
    for _ in range(COMMANDS):
        copy = generator.randrange(2, 22)
        choice = generator.randrange(4)
        if choice == 0:
            code = generator.choice([code for code in range(16) if ring.valid(code)])
            commands.append(Command(b"", copy, ("code", code)))
            ring.copy(ring.value(code), copy, code)
            continue
        if choice == 1:
            distance = generator.randrange(1, min(ring.size, 32) + 1)
        else:
            distance = generator.randrange(33, min(ring.size, 3000) + 1)
        commands.append(Command(b"", copy, ("distance", distance)))
        ring.copy(distance, copy)

    # Draw both codes with random lengths, keeping every used symbol
    distance_use = set()
    for item in commands:
        kind, value = item.distance
        distance_use.add(value if kind == "code" else writer.distance_code(value, 0, 0)[0])
    block = MetaBlock(commands,
                      command_codes={0: random_code(generator, command_symbols(commands), 704, 40)},
                      distance_codes={0: random_code(generator, distance_use, 64, 12)})
    end_stream(stream, block, seed)
    return finish(stream, "rate_random_shapes_%d" % seed,
                  "%d commands without literals, copies of 2 to 21 bytes, ring, near and far distances, "
                  "random code lengths%s" % (COMMANDS, ending(seed)))


def long_near_copies(seed):
    generator = random.Random(720 + seed)
    stream = start_stream(generator)
    ring = Ring(stream)

    # Implicit, ring and explicit distances, each at most 32
    commands = []
    for _ in range(COMMANDS):
        copy = generator.randrange(22, 70)
        choice = generator.randrange(3)
        if choice == 0 and ring.ring[3] <= 32:
            commands.append(Command(b"", copy, ring.ring[3], implicit=True))
            ring.copy(ring.ring[3], copy, 0)
            continue
        codes = [code for code in range(16) if ring.valid(code) and ring.value(code) <= 32]
        if choice == 1 and codes:
            code = generator.choice(codes)
            commands.append(Command(b"", copy, ("code", code)))
            ring.copy(ring.value(code), copy, code)
            continue
        distance = generator.randrange(1, 33)
        commands.append(Command(b"", copy, ("distance", distance)))
        ring.copy(distance, copy)
    end_stream(stream, MetaBlock(commands), seed)
    return finish(stream, "rate_long_near_copies_%d" % seed,
                  "%d commands without literals, copies of 22 to 69 bytes at distances of 1 to 32%s"
                  % (COMMANDS, ending(seed)))


def cases():
    result = []
    for build in (short_codes, random_shapes, long_near_copies):
        result += [build(seed) for seed in SEEDS]
    return result
