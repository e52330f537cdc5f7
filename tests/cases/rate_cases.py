# Command-rate streams

import random

import brotli_writer as writer
import dce_model as model
import inputs
from brotli_writer import Command, Complex, MetaBlock, Simple, Stream
from hand_cases import Ring, finish

SEEDS = [1, 2, 3, 4]
COMMANDS = 300
WINDOW_BITS = 22

# Short streams of each class, numbered after the four long ones
BATCH = range(5, 53)
BATCH_LITERALS = 40
SHORT_DISTANCE_CODES = [0, 1, 2, 3, 16, 17, 18, 19, 20, 21]


def random_code(generator, used, alphabet, spare, decades=4, heavy=None):
    # Weigh the used symbols and a few unused ones over some decades, so that code lengths spread up
    # to 15 bits. A heavy symbol outweighs all the others together and gets a one-bit word.
    symbols = set(used)
    while len(symbols) < min(alphabet, len(used) + spare):
        symbols.add(generator.randrange(alphabet))
    weights = [0] * alphabet
    for symbol in symbols:
        weights[symbol] = int(10 ** generator.uniform(0, decades))
    if heavy is not None:
        weights[heavy] = 10 * sum(weights)
    return Complex(writer.huffman_lengths(weights, 15))


def command_symbols(commands):
    symbols = set()
    insert_code, _ = writer.length_code(0, model.INSERT_BASE, model.INSERT_EXTRA)
    for item in commands:
        copy_code, _ = writer.length_code(item.copy, model.COPY_BASE, model.COPY_EXTRA)
        symbols.add(writer.command_symbol(insert_code, copy_code, item.implicit))
    return symbols


def start_stream(generator, shortest=200, longest=299):
    # Open with uncompressed text, so that every distance of the command run has bytes behind it
    stream = Stream(WINDOW_BITS)
    stream.uncompressed(inputs.english(generator.randrange(shortest, longest + 1), generator.randrange(1000)))
    return stream


def end_stream(stream, block, seed, ends_input=None, literals=200):
    # End the stream with the command run for odd seeds. For even seeds a literal meta-block follows, so
    # that the last commands meet the end of the meta-block but not the end of the input.
    if ends_input is None:
        ends_input = seed % 2 == 1
    if ends_input:
        stream.compressed(block, last=True)
        return
    stream.compressed(block)
    stream.uncompressed(inputs.english(literals, seed))
    stream.empty_last()


def ending(seed, ends_input=None, literals=200):
    if ends_input is None:
        ends_input = seed % 2 == 1
    return "; the run ends the stream" if ends_input else "; %d literals follow the run" % literals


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


def tail_kind(index, count, explicit_tail, implicit_tail):
    # Name the shape of a command counted from the end of the run
    from_end = count - index
    if from_end <= explicit_tail:
        return "explicit"
    if from_end <= explicit_tail + implicit_tail:
        return "implicit"
    return "random"


def short_codes_batch(seed):
    generator = random.Random(700 + seed)
    stream = start_stream(generator, BATCH_LITERALS, 99)
    ring = Ring(stream)
    shape = seed % 4
    ends_input = (seed // 4) % 2 == 1
    count = generator.randrange(60 if shape >= 2 else 40, 121)

    # Four distance codes with at least one explicit code and one ring code
    while True:
        codes = sorted(generator.sample(SHORT_DISTANCE_CODES, 4))
        if any(code >= 16 for code in codes) and any(code < 4 for code in codes):
            break
    tail_code = min(codes)

    # Four command symbols among copies of 2 to 5 bytes with and without the implicit distance. The
    # tails of shapes 1 to 3 need an explicit and an implicit copy of two bytes.
    pairs = [(copy, implicit) for copy in range(2, 6) for implicit in (False, True)]
    needed = [[], [(2, False)], [(2, True), (2, False)], [(2, True), (2, False)]][shape]
    while True:
        chosen = needed + generator.sample([pair for pair in pairs if pair not in needed], 4 - len(needed))
        if any(not implicit for _, implicit in chosen):
            break
    explicit_tail, implicit_tail = [(0, 0), (24, 0), (0, 42), (22, 20)][shape]

    # Build the run, with the tail shape at its end
    commands = []
    for index in range(count):
        kind = tail_kind(index, count, explicit_tail, implicit_tail)
        if kind == "explicit":
            copy, implicit = 2, False
        elif kind == "implicit":
            copy, implicit = 2, True
        else:
            copy, implicit = generator.choice(chosen)
        if implicit:
            commands.append(Command(b"", copy, ring.ring[3], implicit=True))
            ring.copy(ring.ring[3], copy, 0)
            continue
        if kind == "explicit":
            code = tail_code
        else:
            code = generator.choice([code for code in codes if code >= 16 or ring.valid(code)])
        distance, value = explicit_distance(generator, code, ring)
        commands.append(Command(b"", copy, distance))
        ring.copy(value, copy, distance[1] if distance[0] == "code" else None)

    # Two-bit words for every symbol of both codes
    insert_code, _ = writer.length_code(0, model.INSERT_BASE, model.INSERT_EXTRA)
    symbols = sorted(writer.command_symbol(insert_code, writer.length_code(copy, model.COPY_BASE, model.COPY_EXTRA)[0],
                                           implicit) for copy, implicit in chosen)
    block = MetaBlock(commands, command_codes={0: Simple(symbols)}, distance_codes={0: Simple(codes)})
    end_stream(stream, block, seed, ends_input, BATCH_LITERALS)
    tails = ["random commands", "24 explicit copies of 2 bytes at the end",
             "42 implicit copies of 2 bytes at the end", "20 implicit and then 22 explicit copies of 2 bytes at the end"]
    implicit_count = sum(1 for item in commands if item.implicit)
    return finish(stream, "rate_short_codes_%d" % seed,
                  "%d commands without literals, copies of 2 to 5 bytes, %d with the implicit distance, two-bit "
                  "command and distance words (codes %s), %s%s"
                  % (count, implicit_count, " ".join(str(code) for code in codes), tails[shape],
                     ending(seed, ends_input, BATCH_LITERALS)))


def near_distance(generator, ring, limit, exact=None):
    # Pick a ring code or an explicit distance of at most limit, or exactly the given distance
    codes = [code for code in range(16) if ring.valid(code) and ring.value(code) <= limit and
             (exact is None or ring.value(code) == exact)]
    if codes and generator.randrange(2):
        code = generator.choice(codes)
        return ("code", code), ring.value(code), code
    distance = exact if exact is not None else generator.randrange(1, min(ring.size, limit) + 1)
    return ("distance", distance), distance, None


def random_shapes_batch(seed):
    generator = random.Random(710 + seed)
    stream = start_stream(generator, BATCH_LITERALS, 99)
    ring = Ring(stream)
    shape = seed % 4
    ends_input = (seed // 4) % 2 == 1
    count = generator.randrange(60 if shape == 3 else 40, 121)
    shares = [generator.randrange(1, 5) for _ in range(3)]

    # Shape 1 holds near copies of 21 bytes alone, shape 2 mostly far copies with long distance words,
    # and shape 3 ends with 46 copies of 2 bytes on one-bit command and distance words
    insert_code, _ = writer.length_code(0, model.INSERT_BASE, model.INSERT_EXTRA)
    tail_symbol = writer.command_symbol(insert_code, 0, False)
    tail = 46 if shape == 3 else 0
    commands = []
    for index in range(count):
        if count - index <= tail:
            commands.append(Command(b"", 2, ("code", 0)))
            ring.copy(ring.value(0), 2, 0)
            continue
        copy = 21 if shape == 1 else generator.randrange(2, 22)
        if shape == 1:
            distance, value, code = near_distance(generator, ring, 32)
            commands.append(Command(b"", copy, distance))
            ring.copy(value, copy, code)
            continue
        choice = generator.choices(range(3), weights=[1, 1, 8] if shape == 2 else shares)[0]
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
                      command_codes={0: random_code(generator, command_symbols(commands), 704, 40,
                                                    heavy=tail_symbol if tail else None)},
                      distance_codes={0: random_code(generator, distance_use, 64, 12, 6 if shape == 2 else 4,
                                                     heavy=0 if tail else None)})
    end_stream(stream, block, seed, ends_input, BATCH_LITERALS)
    shapes = ["ring, near and far distances", "near copies of 21 bytes", "mostly far distances on long distance words",
              "ring, near and far distances, then 46 copies of 2 bytes on one-bit words"]
    return finish(stream, "rate_random_shapes_%d" % seed,
                  "%d commands without literals, copies of 2 to 21 bytes, %s, random code lengths%s"
                  % (count, shapes[shape], ending(seed, ends_input, BATCH_LITERALS)))


def long_near_batch(seed):
    generator = random.Random(720 + seed)
    stream = start_stream(generator, BATCH_LITERALS, 99)
    ring = Ring(stream)
    shape = seed % 4
    ends_input = (seed // 4) % 2 == 1
    count = generator.randrange(30, 81)

    # Shape 1 copies 63 bytes from 32 back, the longest history step. Shape 2 holds copies of 22 to 32
    # bytes, half of them with the implicit distance. Shape 3 copies L bytes above 32 from L - 31 back,
    # at most 32, which leaves the history engine a remainder of L - 32 to copy.
    commands = []
    for _ in range(count):
        if shape == 1:
            copy = 63
        elif shape == 2:
            copy = generator.randrange(22, 33)
        else:
            copy = generator.randrange(22, 70)
        exact = 32 if shape == 1 else min(32, copy - 31) if shape == 3 and copy > 32 else None
        implicit_share = 2 if shape == 2 else 1
        choice = generator.randrange(implicit_share + 2)
        if choice < implicit_share and ring.ring[3] <= 32 and (exact is None or ring.ring[3] == exact):
            commands.append(Command(b"", copy, ring.ring[3], implicit=True))
            ring.copy(ring.ring[3], copy, 0)
            continue
        distance, value, code = near_distance(generator, ring, 32, exact)
        commands.append(Command(b"", copy, distance))
        ring.copy(value, copy, code)
    end_stream(stream, MetaBlock(commands), seed, ends_input, BATCH_LITERALS)
    shapes = ["copies of 22 to 69 bytes", "copies of 63 bytes at distance 32", "copies of 22 to 32 bytes, half implicit",
              "copies of 22 to 69 bytes, those above 32 bytes from L - 31 back"]
    implicit_count = sum(1 for item in commands if item.implicit)
    return finish(stream, "rate_long_near_copies_%d" % seed,
                  "%d commands without literals, %s, %d with the implicit distance%s"
                  % (count, shapes[shape], implicit_count, ending(seed, ends_input, BATCH_LITERALS)))


def cases():
    result = []
    for build, batch in ((short_codes, short_codes_batch), (random_shapes, random_shapes_batch),
                         (long_near_copies, long_near_batch)):
        result += [build(seed) for seed in SEEDS]
        result += [batch(seed) for seed in BATCH]
    return result
