# Hand-built corner-case streams

import os
import random
import sys

import brotli

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "model"))

import brotli_writer as writer
import dce_model as model
import inputs
from brotli_writer import Command, Complex, MetaBlock, Simple, Stream

LSB6 = model.CONTEXT_LSB6
MSB6 = model.CONTEXT_MSB6
UTF8 = model.CONTEXT_UTF8
SIGNED = model.CONTEXT_SIGNED


class Ring:
    # Follow the ring so that every ring code chosen stays valid.

    def __init__(self, stream):
        self.ring = list(stream.ring)
        self.size = len(stream.output)

    def value(self, code):
        back, delta = model.RING_CODES[code]
        return self.ring[3 - back] + delta

    def valid(self, code):
        return 1 <= self.value(code) <= self.size

    def copy(self, distance, copy, code=None, literals=0):
        self.size += literals
        if code != 0:
            self.ring = self.ring[1:] + [distance]
        self.size += copy


def full_code(generator, size, spread=1000):
    weights = [generator.randrange(1, spread) ** 2 for _ in range(size)]
    return Complex(writer.huffman_lengths(weights, 15))


def type_plan(generator, count_types, uses, low, high, visit_all=True):
    order = list(range(1, count_types))
    generator.shuffle(order)
    blocks = [(0, generator.randrange(low, high + 1))]
    total = blocks[0][1]
    while total < uses:
        if visit_all and order:
            new_type = order.pop()
        else:
            choices = [t for t in range(count_types) if t != blocks[-1][0]]
            new_type = generator.choice(choices)
        count = generator.randrange(low, high + 1)
        blocks.append((new_type, count))
        total += count
    return blocks


def tail_command(literals):
    return Command(literals, 4, None)


def finish(stream, name, text, expect="valid"):
    data = stream.finish()
    if expect != "error" and brotli.decompress(data) != bytes(stream.output):
        raise ValueError("%s: the reference decoder disagrees with the writer" % name)
    return {"name": name, "stream": data, "text": text, "expect": expect}


def single_symbol_codes():
    generator = random.Random(1)
    stream = Stream(16)
    stream.uncompressed(inputs.english(64, 11))

    # Alternate literal types 0 and 1
    literal_blocks = [(0, 9)]
    for index in range(1, 40):
        literal_blocks.append((index % 2, generator.randrange(9, 13)))
    literal_types = []
    for block_type, count in literal_blocks:
        literal_types += [block_type] * count
    distance_blocks = [(0, 2)] + [(index % 2, generator.randrange(1, 5)) for index in range(1, 40)]

    commands = []
    position = 0
    while position < 200:
        insert = generator.randrange(6, 8)
        literals = bytes(ord("a") if literal_types[position + k] == 0 else generator.randrange(98, 123)
                         for k in range(insert))
        position += insert
        commands.append(Command(literals, generator.randrange(10, 12), generator.randrange(13, 21), ring=False))
    commands.append(Command(b"ab" * 3, 10, None))

    block = MetaBlock(
        commands,
        literal_types=2, literal_blocks=literal_blocks,
        distance_types=2, distance_blocks=distance_blocks,
        literal_map=[0] * 64 + [1] * 64, literal_trees=2,
        literal_codes={0: Simple([ord("a")]), 1: Complex([8] * 256, run_length=False)},
        command_codes={0: Simple([240])},
        distance_codes={0: Simple([20])},
        type_codes={0: Simple([1]), 2: Simple([1])},
        count_codes={0: Simple([2]), 2: Simple([0])},
    )
    stream.compressed(block, last=True)
    return finish(stream, "single_symbol_codes",
                  "NSYM 1 codes for literals, commands, distances, block types and counts; one-length code-length code")


def distance_commands(generator, ring, count, copy_lengths, pick):
    commands = []
    for index in range(count):
        copy = copy_lengths[index % len(copy_lengths)]
        literals = bytes(generator.randrange(97, 123) for _ in range(generator.randrange(0, 3)))
        ring.size += len(literals)
        code, distance = pick(copy, ring)
        if code is None:
            commands.append(Command(literals, copy, ("distance", distance)))
        else:
            commands.append(Command(literals, copy, ("code", code)))
        ring.copy(distance, copy, code)
    return commands


def distance_trees_by_context():
    generator = random.Random(2)
    stream = Stream(18)
    stream.uncompressed(inputs.english(400, 12))

    # Use two trees, map 0 0 0 1
    def pick_two(copy, ring):
        if copy <= 4:
            code = generator.choice([c for c in range(16) if ring.valid(c)])
            return code, ring.value(code)
        return None, generator.randrange(40, 300)

    ring = Ring(stream)
    commands = distance_commands(generator, ring, 120, [2, 10, 3, 7, 4, 4, 12, 2], pick_two)
    commands.append(tail_command(b"end of part one. "))
    stream.compressed(MetaBlock(commands, distance_map=[0, 0, 0, 1], distance_trees=2))

    # Use four trees with disjoint codes
    def pick_four(copy, ring):
        context = model.distance_context(copy)
        if context < 3:
            codes = [[0, 1, 2, 3], [4, 5, 6, 7, 8, 9], [10, 11, 12, 13, 14, 15]][context]
            codes = [c for c in codes if ring.valid(c)]
            if codes:
                code = generator.choice(codes)
                return code, ring.value(code)
        return None, generator.randrange(20, 400)

    ring = Ring(stream)
    commands = distance_commands(generator, ring, 160, [2, 3, 4, 5, 9, 3, 2, 4, 30], pick_four)
    commands.append(tail_command(b"done."))
    stream.compressed(MetaBlock(commands, distance_map=[0, 1, 2, 3], distance_trees=4), last=True)
    return finish(stream, "distance_trees_by_context",
                  "one distance block type, trees chosen by copy length: map 0 0 0 1, then four trees")


def large_distance_block(generator, stream, command_types, literal_trees, commands_count):
    ring = Ring(stream)
    alphabet = 16 + 120 + (48 << 3)

    def pick(copy, ring):
        choice = generator.randrange(4)
        if choice == 0:
            code = generator.choice([c for c in range(16) if ring.valid(c)])
            return code, ring.value(code)
        if choice == 1:
            return None, generator.randrange(1, 121)
        return None, generator.randrange(121, min(ring.size, 4000))

    commands = distance_commands(generator, ring, commands_count, [2, 3, 4, 6, 11, 5, 3, 25], pick)
    commands.append(tail_command(b"."))
    literal_map = [generator.randrange(literal_trees) for _ in range(64)]
    return MetaBlock(
        commands,
        command_types=command_types,
        command_blocks=type_plan(generator, command_types, len(commands), 5, 20),
        distance_types=2,
        distance_blocks=type_plan(generator, 2, len(commands), 3, 12, visit_all=False),
        distance_map=[0, 1, 2, 3, 4, 5, 6, 7], distance_trees=8,
        postfix_bits=3, direct_codes=120,
        literal_map=literal_map, literal_trees=literal_trees,
        literal_codes={tree: full_code(generator, 256) for tree in range(literal_trees)},
        command_codes={tree: full_code(generator, 704) for tree in range(command_types)},
        distance_codes={tree: full_code(generator, alphabet) for tree in range(8)},
    )


def postfix3_direct120():
    generator = random.Random(3)
    stream = Stream(20)
    stream.uncompressed(inputs.english(4100, 13))
    stream.compressed(large_distance_block(generator, stream, 2, 1, 300), last=True)
    return finish(stream, "postfix3_direct120",
                  "NPOSTFIX 3, NDIRECT 120, two distance types of four complete 520-symbol trees each")


def largest_parameters():
    generator = random.Random(4)
    stream = Stream(22)
    stream.uncompressed(inputs.english(4100, 14))
    stream.compressed(large_distance_block(generator, stream, 3, 4, 120))
    stream.compressed(large_distance_block(generator, stream, 3, 4, 120), last=True)
    return finish(stream, "largest_parameters",
                  "back-to-back headers with three 704-symbol command trees, 520-symbol distance trees")


def many_literal_trees(name, seed, tree_count, alphabet):
    generator = random.Random(seed)
    stream = Stream(18)
    stream.uncompressed(inputs.english(256, seed))

    # Draw literals from a small alphabet
    commands = []
    for _ in range(tree_count * 3):
        literals = bytes(generator.choice(alphabet) for _ in range(generator.randrange(3, 12)))
        commands.append(Command(literals, generator.randrange(2, 8), generator.randrange(1, 200), ring=False))
    commands.append(tail_command(b"end"))
    literal_count = sum(len(item.literals) for item in commands)
    literal_blocks = type_plan(generator, 64, literal_count, 4, 16)
    modes = [generator.randrange(4) for _ in range(64)]

    # Give every tree a context in use
    preview = MetaBlock(commands, literal_types=64, literal_blocks=literal_blocks, modes=modes)
    contexts = stream.literal_contexts(preview)
    literal_map = [generator.randrange(tree_count) for _ in range(64 * 64)]
    seen = []
    for literal_type, context in contexts:
        entry = 64 * literal_type + context
        if entry not in seen:
            seen.append(entry)
    if len(seen) < tree_count:
        raise ValueError("%s: only %d contexts in use" % (name, len(seen)))
    for tree, entry in enumerate(seen[:tree_count]):
        literal_map[entry] = tree
    block = MetaBlock(commands, literal_types=64, literal_blocks=literal_blocks, modes=modes,
                      literal_map=literal_map, literal_trees=tree_count,
                      map_run_max={0: 3}, map_mtf=True)
    stream.compressed(block, last=True)
    return finish(stream, name, "64 literal block types, all modes, %d literal trees in use" % tree_count)


def block_types_256():
    generator = random.Random(6)
    stream = Stream(12)
    stream.uncompressed(inputs.english(300, 16))

    commands = []
    for _ in range(900):
        literals = bytes(generator.randrange(97, 123) for _ in range(generator.randrange(0, 3)))
        commands.append(Command(literals, generator.randrange(2, 9), generator.randrange(1, 250), ring=False))
    commands.append(tail_command(b"z"))
    literal_count = sum(len(item.literals) for item in commands)
    distance_trees = 64
    block = MetaBlock(
        commands,
        literal_types=64, literal_blocks=type_plan(generator, 64, literal_count, 2, 12),
        literal_map=[generator.randrange(8) for _ in range(64 * 64)], literal_trees=8,
        modes=[generator.randrange(4) for _ in range(64)],
        command_types=256, command_blocks=type_plan(generator, 256, len(commands), 1, 4),
        distance_types=256, distance_blocks=type_plan(generator, 256, len(commands), 1, 4),
        distance_map=[generator.randrange(distance_trees) for _ in range(4 * 256)],
        distance_trees=distance_trees,
        map_run_max={0: 2, 2: 1},
    )
    stream.compressed(block, last=True)
    return finish(stream, "block_types_256",
                  "256 command and 256 distance block types with 64 literal block types")


def firmware_65_types():
    generator = random.Random(7)
    stream = Stream(18)
    text = inputs.english(3000, 17)

    # Write two ordinary meta-blocks
    stream.uncompressed(text[:80])
    commands = [Command(text[80:120], 6, 17), Command(text[120:170], 9, 33), tail_command(text[170:200])]
    stream.compressed(MetaBlock(commands))

    # Exceed the lane's literal types
    commands = []
    position = 200
    for _ in range(60):
        insert = generator.randrange(5, 20)
        commands.append(Command(text[position:position + insert], generator.randrange(3, 10),
                                generator.randrange(1, 150), ring=False))
        position += insert
    commands.append(tail_command(text[position:position + 10]))
    literal_count = sum(len(item.literals) for item in commands)
    block = MetaBlock(commands, literal_types=65,
                      literal_blocks=type_plan(generator, 65, literal_count, 3, 9),
                      literal_map=[generator.randrange(3) for _ in range(64 * 65)], literal_trees=3)
    stream.compressed(block)
    stream.compressed(MetaBlock([Command(b"after", 5, 3), tail_command(b"!")]), last=True)
    return finish(stream, "firmware_65_types",
                  "two ordinary meta-blocks, then 65 literal block types (firmware path)", "firmware")


def uniform_then_far_copy():
    generator = random.Random(8)
    stream = Stream(17)
    text = inputs.english(2000, 18)

    # End a uniform row with a far copy
    commands = [Command(text[:300], 8, 250), Command(text[300:420], 30, 400, ring=False)]
    commands.append(Command(text[420:430], 24, 333, ring=False))
    stream.compressed(MetaBlock(commands))

    # The first literals take p1 and p2 from the far copy, and a short copy
    # of those bytes then feeds the next literal context.
    commands = [Command(text[430:432], 5, 6, ring=False),
                Command(text[432:440], 3, 4, ring=False),
                Command(b"", 4, 9, ring=False),
                Command(text[440:460], 12, 500, ring=False),
                Command(b"", 6, 3, ring=False),
                tail_command(text[460:520])]
    block = MetaBlock(commands, literal_types=1, modes=[UTF8],
                      literal_map=[index % 4 for index in range(64)], literal_trees=4)
    stream.compressed(block, last=True)
    return finish(stream, "uniform_then_far_copy",
                  "uniform-row meta-block ending in a far copy, then non-uniform rows after far and short copies")


def dictionary_utf8():
    generator = random.Random(9)
    stream = Stream(10)
    text = inputs.utf8_text(1200, 19)

    # Start with a dictionary word
    words = [(6, 0, 7), (4, 1, 100), (9, 4, 3), (5, 9, 800), (11, 12, 15), (7, 44, 90),
             (13, 49, 44), (24, 120, 2), (8, 3, 600), (18, 107, 1), (4, 0, 1000), (10, 2, 5)]
    commands = []
    position = 0
    produced = 0
    for number, (length, transform, index) in enumerate(words):
        literals = b"" if number == 0 else text[position:position + generator.randrange(2, 9)]
        position += len(literals)
        produced += len(literals) + model.transformed_length(length, transform)
        commands.append(Command(literals, length, ("dictionary", transform, index)))
        commands.append(Command(text[position:position + 3], 3, generator.randrange(1, min(20, produced)), ring=False))
        position += 3
        produced += 6
    commands.append(Command(text[position:position + 900], 6, 700, ring=False))
    position += 900

    # Add a word beyond a full window
    commands.append(Command(text[position:position + 5], 8, ("dictionary", 2, 33)))
    commands.append(tail_command(text[position + 5:position + 20]))
    block = MetaBlock(commands, modes=[UTF8],
                      literal_map=[(index * 7) % 5 for index in range(64)], literal_trees=5)
    stream.compressed(block, last=True)
    return finish(stream, "dictionary_utf8",
                  "window 10, dictionary words with transforms followed by UTF8-mode literals on non-uniform rows")


def uncompressed_metadata():
    stream = Stream(16)
    text = inputs.english(2400, 20)
    stream.compressed(MetaBlock([Command(text[:50], 10, 20), tail_command(text[50:61])]))
    stream.metadata(b"")
    stream.uncompressed(text[61:300])
    stream.metadata(bytes(range(256)) + bytes(44))
    stream.compressed(MetaBlock([Command(text[300:305], 40, 120, ring=False), Command(b"", 30, 290, ring=False),
                                 tail_command(text[305:320])]))
    stream.uncompressed(text[320:321])
    stream.metadata(b"abc")
    stream.compressed(MetaBlock([Command(b"", 12, 2, ring=False), tail_command(text[321:330])]), last=True)
    return finish(stream, "uncompressed_metadata",
                  "compressed, metadata and uncompressed meta-blocks mixed, copies across them")


def empty_last():
    stream = Stream(24)
    text = inputs.english(200, 21)
    stream.compressed(MetaBlock([Command(text[:100], 20, 50), tail_command(text[100:150])]))
    stream.empty_last()
    return finish(stream, "empty_last", "one compressed meta-block, then an empty last meta-block")


def empty_stream():
    stream = Stream(22)
    stream.empty_last()
    return finish(stream, "empty_stream", "window 22 and an empty last meta-block only")


def invalid_code_lengths():
    stream = Stream(16)
    text = inputs.english(300, 22)
    stream.compressed(MetaBlock([Command(text[:80], 10, 30), tail_command(text[80:100])]))

    # Write the second header by hand
    bits = stream.writer
    bits.write(0, 1)
    bits.write(0, 2)
    bits.write(99, 16)
    for _ in range(4):
        bits.write(0, 1)
    bits.write(0, 2)
    bits.write(0, 4)
    bits.write(0, 2)
    bits.write(0, 1)
    bits.write(0, 1)

    # Leave an eighth of the code space unused
    lengths = [0] * 97 + [1, 2, 3] + [0] * 156
    sequence = writer.length_sequence(lengths, True)
    histogram = [0] * 18
    for symbol, _, _ in sequence:
        histogram[symbol] += 1
    length_lengths = writer.huffman_lengths(histogram, 5)
    fixed = writer.canonical_codes(model.CODE_LENGTH_CODE_LENGTHS)
    bits.write(0, 2)
    space = 32
    for index in range(18):
        value = length_lengths[model.CODE_LENGTH_ORDER[index]]
        bits.write_code(*fixed[value])
        if value:
            space -= 32 >> value
            if space <= 0:
                break
    table = writer.canonical_codes(length_lengths)
    for symbol, extra, extra_bits in sequence:
        bits.write_code(*table[symbol])
        bits.write(extra, extra_bits)
    for _ in range(64):
        bits.write(0, 8)
    return finish(stream, "invalid_code_lengths",
                  "second meta-block has an incomplete literal code (ERROR)", "error")


def record_code_starts(build, kinds=(Simple, Complex)):
    # Run build and note the bit position at which each prefix code of the given kinds begins
    starts = []
    originals = [kind.write for kind in kinds]

    def recorder(original):
        def write(self, writer, alphabet_size):
            starts.append(writer.position())
            original(self, writer, alphabet_size)
        return write

    for kind, original in zip(kinds, originals):
        kind.write = recorder(original)
    try:
        stream = build()
    finally:
        for kind, original in zip(kinds, originals):
            kind.write = original
    return stream, starts


def aligned_headers():
    generator = random.Random(23)
    vowels = b"aeio"
    consonants = b"nrst"

    def letters(alphabet, count):
        return bytes(generator.choice(alphabet) for _ in range(count))

    # Keep the stream short with simple literal codes, because the bench feeds it one byte at a time
    def build():
        stream = Stream(16)
        stream.uncompressed(b"head")
        stream.metadata(b"")
        literals = letters(vowels, 12) + letters(consonants, 10) + letters(vowels, 8)
        commands = [Command(literals[:16], 6, 5, ring=False), Command(literals[16:22], 4, 9, ring=False),
                    tail_command(literals[22:])]
        stream.compressed(MetaBlock(commands, literal_types=2, literal_blocks=[(0, 12), (1, 10), (0, 8)],
                                    literal_map=[0] * 64 + [1] * 64, literal_trees=2,
                                    literal_codes={0: Simple(list(vowels)), 1: Simple(list(consonants))},
                                    type_codes={0: Simple([0, 1])}))
        stream.uncompressed(b"xyz")
        stream.compressed(MetaBlock([Command(letters(vowels, 8), 8, 7, ring=False),
                                     tail_command(letters(vowels, 5))],
                                    literal_codes={0: Simple(list(vowels))}), last=True)
        return stream

    # A compressed meta-block that starts on a byte boundary with two literal
    # block types has its block-type code in the fourth byte, and a simple
    # code of two symbols fills that byte, so the block-count code starts on
    # the fifth
    stream, starts = record_code_starts(build)
    block_start = stream.meta_block_starts[2]
    if block_start % 8 != 0 or block_start + 24 not in starts or block_start + 32 not in starts:
        raise ValueError("aligned_headers: the block-count code does not start on a byte boundary")
    aligned = [str(start // 8) for start in stream.meta_block_starts if start % 8 == 0]
    return finish(stream, "aligned_headers",
                  "meta-blocks at bytes %s and %s, the first block-count code at byte %d"
                  % (", ".join(aligned[:-1]), aligned[-1], block_start // 8 + 4))


def near_copy_contexts():
    generator = random.Random(24)
    stream = Stream(16)
    text = inputs.english(2000, 25)

    # Short literal runs, each followed by a copy from 5 to 32 bytes back, so
    # that the next literal takes p1 and p2 from the history
    commands = [Command(text[:8], 4, 6, ring=False)]
    position = 8
    produced = 12
    for _ in range(150):
        count = generator.randrange(1, 7)
        literals = text[position:position + count]
        position += count
        produced += count
        copy = generator.randrange(2, 8)
        commands.append(Command(literals, copy, generator.randrange(5, min(32, produced) + 1), ring=False))
        produced += copy
    commands.append(tail_command(text[position:position + 16]))
    block = MetaBlock(commands, modes=[LSB6], literal_map=[index % 4 for index in range(64)], literal_trees=4)
    stream.compressed(block, last=True)
    return finish(stream, "near_copy_contexts",
                  "LSB6 rows of four trees, literal runs of 1 to 6 after copies from 5 to 32 bytes back")


def metadata_then_uncompressed():
    stream = Stream(16)
    text = inputs.english(400, 26)
    stream.compressed(MetaBlock([Command(text[:40], 8, 20), tail_command(text[40:52])]))

    # Skipped bytes end the metadata on a byte boundary, where the uncompressed header starts
    stream.metadata(b"skip")
    stream.uncompressed(text[52:80])
    stream.compressed(MetaBlock([Command(text[80:90], 12, 30, ring=False), tail_command(text[90:100])]), last=True)
    return finish(stream, "metadata_then_uncompressed",
                  "an uncompressed meta-block straight after a metadata meta-block of four bytes")


def eight_distance_trees():
    generator = random.Random(27)
    stream = Stream(16)
    text = inputs.english(700, 27)
    stream.uncompressed(text[:600])

    # Copy lengths 2, 3, 4 and 6 take distance contexts 0 to 3, and map entry
    # 4t + c names tree 4t + c, so both distance types use all eight trees
    commands = []
    position = 600
    for _ in range(5):
        for copy in (2, 3, 4, 6):
            literals = text[position:position + generator.randrange(0, 3)]
            position += len(literals)
            commands.append(Command(literals, copy, ("distance", generator.randrange(40, 560)), ring=False))
    commands.append(tail_command(text[position:position + 12]))

    # Both distance types are resident before insert-and-copy types 1 and 2
    # are first used, and distance type 0 returns after them
    block = MetaBlock(commands,
                      command_types=3, command_blocks=[(0, 8), (1, 4), (2, 4), (0, 5)],
                      distance_types=2, distance_blocks=[(0, 4), (1, 8), (0, 4), (1, 4)],
                      distance_map=list(range(8)), distance_trees=8)
    stream.compressed(block, last=True)
    return finish(stream, "eight_distance_trees",
                  "two distance types of four trees each, resident while two more insert-and-copy types are loaded")


def far_copies_refilled():
    stream = Stream(16)
    text = inputs.english(1500, 28)
    stream.uncompressed(text[:240])
    position = 240

    # Follow which output bytes the lane knows: literals and near copies of
    # known bytes, but not far copies or dictionary words
    known = [True] * 240
    commands = []

    def add(literals, copy, distance):
        for _ in literals:
            if not (known[-1] and known[-2]):
                raise ValueError("far_copies_refilled: a literal takes an unknown byte")
            known.append(True)
        if distance[0] == "dictionary":
            known.extend([False] * model.transformed_length(copy, distance[1]))
        elif distance[1] > 32:
            known.extend([False] * copy)
        else:
            for _ in range(copy):
                known.append(known[-distance[1]])
        commands.append(Command(literals, copy, distance, ring=False))

    # Each far copy is followed by a near copy of known bytes, so that no
    # literal waits for the tail word. The literals after it then move the
    # unknown bytes through the history, and a copy from about 25 bytes back
    # brings known bytes from beside them into p1 and p2. Transform 34 omits
    # the first four bytes of a four-byte word, so the dictionary words add
    # nothing.
    for far, count in ((12, 4), (9, 3), (20, 7), (16, 5), (24, 9), (28, 6), (11, 8), (18, 2)):
        add(b"", far, ("distance", 150 + 7 * far))
        add(b"", 2, ("distance", far + 3))
        literals = text[position:position + count]
        position += count
        for distance in sorted(range(3, 33), key=lambda value: abs(value - 25)):
            if known[len(known) + count - distance] and known[len(known) + count - distance + 1]:
                break
        add(literals, 2, ("distance", distance))
        add(text[position:position + 3], 4, ("dictionary", 34, 17 * far))
        position += 3
        add(text[position:position + 2], 5, ("distance", 7))
        position += 2
    commands.append(tail_command(text[position:position + 20]))
    block = MetaBlock(commands, modes=[UTF8], literal_map=[index % 4 for index in range(64)], literal_trees=4)
    stream.compressed(block, last=True)
    return finish(stream, "far_copies_refilled",
                  "far copies refilled by near copies, and empty dictionary words, under UTF8 rows whose literals take no unknown byte")


def zero_distance():
    stream = Stream(16)
    text = inputs.english(300, 29)
    stream.uncompressed(text[:100])

    # Ring code 8 takes three from the last distance, 3, which gives 0 (ERROR)
    commands = [Command(text[100:110], 6, ("distance", 40), ring=False),
                Command(text[110:114], 5, ("distance", 3), ring=False),
                Command(text[114:118], 4, ("code", 8)),
                tail_command(text[118:130])]
    stream.compressed(MetaBlock(commands), last=True)
    return finish(stream, "zero_distance", "a ring code that gives distance 0 after two commands (ERROR)", "error")


def broken_header(stream, literal_types, distance_types, postfix_bits=0):
    # Write a last meta-block header up to its tree counts, every category with one block
    bits = stream.writer
    stream.begin(True)
    stream.write_length(100)
    for count in (literal_types, 1, distance_types):
        writer.write_count_256(bits, count)
        if count > 1:
            Simple([1]).write(bits, count + 2)
            Simple([0]).write(bits, 26)
            bits.write(0, 2)
    bits.write(postfix_bits, 2)
    bits.write(0, 4)
    for _ in range(literal_types):
        bits.write(LSB6, 2)
    return bits


def write_map_symbols(bits, tree_count, run_max, symbols):
    # Write a context map with zero runs from (symbol, extra) pairs, whatever their total
    bits.write(1, 1)
    bits.write(run_max - 1, 4)
    used = sorted({symbol for symbol, _ in symbols})
    spec = Simple(used)
    spec.write(bits, tree_count + run_max)
    table = writer.code_table(spec, spec.lengths(tree_count + run_max))
    for symbol, extra in symbols:
        writer.write_symbol(bits, table, symbol)
        if 1 <= symbol <= run_max:
            bits.write(extra, symbol)


def map_run_past_literal_map():
    # Four literal types and one distance type give M = 41. After 202 entries of the 256, the last run
    # asks for 511 zeros.
    stream = Stream(16)
    bits = broken_header(stream, 4, 1)
    writer.write_count_256(bits, 2)
    write_map_symbols(bits, 2, 8, [(9, 0), (7, 72), (9, 0), (8, 255)])
    for _ in range(64):
        bits.write(0, 8)
    return finish(stream, "map_run_past_literal_map",
                  "a literal context-map run of 511 zeros with 54 entries left (ERROR)", "error")


def map_run_past_distance_map():
    # One distance type has a map of four entries, and the first run asks for 5,000 zeros. The meta-block
    # needs 56 region words.
    stream = Stream(16)
    bits = broken_header(stream, 1, 1)
    writer.write_count_256(bits, 1)
    writer.write_count_256(bits, 2)
    write_map_symbols(bits, 2, 12, [(13, 0), (12, 904)])
    for _ in range(64):
        bits.write(0, 8)
    return finish(stream, "map_run_past_distance_map",
                  "a distance context-map run of 5,000 zeros with 3 entries left (ERROR)", "error")


def length_run_past_tree():
    # NPOSTFIX 3 gives a 400-symbol distance tree of eight region words, the last the meta-block needs
    # (60 words). Its code lengths are 1 for symbol 0, then zero repeats of 3, 15 and 120, and a fourth
    # zero repeat of 960 runs past the alphabet at symbol 139.
    stream = Stream(16)
    bits = broken_header(stream, 1, 1, postfix_bits=3)
    writer.write_count_256(bits, 1)
    writer.write_count_256(bits, 1)
    Simple([ord("a")]).write(bits, 256)
    Simple([0]).write(bits, 704)
    bits.write(0, 2)
    fixed = writer.canonical_codes(model.CODE_LENGTH_CODE_LENGTHS)
    for symbol in model.CODE_LENGTH_ORDER[:7]:
        bits.write_code(*fixed[1 if symbol in (1, 17) else 0])
    table = writer.canonical_codes([0, 1] + [0] * 15 + [1])
    bits.write_code(*table[1])
    for extra in (0, 7, 7, 7):
        bits.write_code(*table[17])
        bits.write(extra, 3)
    for _ in range(64):
        bits.write(0, 8)
    return finish(stream, "length_run_past_tree",
                  "a zero repeat of 960 code lengths from symbol 139 of a 400-symbol distance tree (ERROR)", "error")


def map_run_wide(truncated=False):
    # One distance type with two trees has a map of four entries. Its first run, symbol 13 of RLEMAX 13,
    # asks for 8,193 zeros, whose low 13 bits are 1. Read with those bits alone, the map would be 0, 1,
    # 0, 0 and the rest a valid meta-block of 100 literals "a". With truncated set, the run is written as
    # tree 0 instead, which gives that valid stream.
    stream = Stream(16)
    bits = broken_header(stream, 1, 1)
    writer.write_count_256(bits, 1)
    writer.write_count_256(bits, 2)
    first = (0, 0) if truncated else (13, 1)
    write_map_symbols(bits, 2, 13, [first, (14, 0), (0, 0), (0, 0)])
    bits.write(0, 1)
    Simple([ord("a")]).write(bits, 256)
    Simple([312]).write(bits, 704)
    Simple([0]).write(bits, 64)
    Simple([0]).write(bits, 64)

    # Insert-and-copy symbol 312 is insert code 15 (98 and 5 extra bits) and copy code 0; the meta-block
    # ends after its 100 literals, before the copy
    bits.write(2, 5)
    stream.output += b"a" * 100
    if truncated:
        return stream
    return finish(stream, "map_run_wide",
                  "a distance context-map run of 8,193 zeros, RLEMAX 13, in a map of four entries (ERROR)",
                  "error")


def firmware_first_block():
    # With window bits 18 the first meta-block's NBLTYPESL starts at bit 24, so its six extra bits cross
    # into byte 4 after the width bits
    generator = random.Random(37)
    stream = Stream(18)
    text = inputs.english(200, 37)
    commands = [Command(text[:12], 5, ("distance", 7), ring=False), tail_command(text[12:20])]
    block = MetaBlock(commands, literal_types=65, literal_blocks=[(0, 20)],
                      literal_map=[generator.randrange(2) for _ in range(64 * 65)], literal_trees=2)
    stream.compressed(block, last=True)
    if stream.meta_block_starts != [4]:
        raise ValueError("firmware_first_block: the meta-block must start at bit 4")
    return finish(stream, "firmware_first_block",
                  "65 literal block types in the first meta-block, whose NBLTYPESL crosses from byte 3 to byte 4",
                  "firmware")


def header_corners():
    generator = random.Random(31)
    text = inputs.english(400, 30)
    alphabets = (b"aeio", b"nrst")

    def build():
        stream = Stream(16)
        stream.uncompressed(text[:10])
        stream.compressed(MetaBlock([Command(text[10:20], 5, ("distance", 7), ring=False),
                                     Command(text[20:26], 9, ("distance", 15), ring=False),
                                     tail_command(text[26:30])]))

        # Take each literal from the alphabet of its type's tree, even types on tree 0 and odd on tree 1
        counts = [generator.randrange(3, 7) for _ in range(12)] + [8]
        literal_blocks = type_plan(generator, 17, sum(counts), 2, 4)
        types = []
        for block_type, count in literal_blocks:
            types += [block_type] * count
        commands = []
        position = 0
        for index, count in enumerate(counts):
            literals = bytes(generator.choice(alphabets[types[position + k] % 2]) for k in range(count))
            position += count
            if index == len(counts) - 1:
                commands.append(tail_command(literals))
            else:
                commands.append(Command(literals, (2, 3, 4, 6)[index % 4],
                                        ("distance", generator.randrange(1, 30 + position)), ring=False))
        block = MetaBlock(commands,
                          literal_types=17, literal_blocks=literal_blocks,
                          literal_map=[literal_type % 2 for literal_type in range(17) for _ in range(64)],
                          literal_trees=2, map_run_max={0: 6}, map_mtf=True,
                          literal_codes={0: Simple(list(alphabets[0])), 1: Simple(list(alphabets[1]))},
                          distance_types=2, distance_blocks=[(0, 3), (1, 3), (0, 3), (1, 3)],
                          distance_map=[0, 1, 2, 2, 2, 2, 1, 0], distance_trees=3,
                          type_codes={2: Simple([0, 1])}, count_codes={2: Simple([0, 1])})
        stream.compressed(block, last=True)
        return stream

    # The first meta-block's MLEN - 1 ends in bits 001 right after ISLAST and MNIBBLES, which with window
    # bits 16 spell the reserved window code if the first bit is misread as 1. The simple code of literal
    # tree 1 follows that of tree 0 and its NSYM field starts byte 100, where the bench holds the input
    # back. The last field before it that reads ahead, a distance map symbol, needs no bit beyond byte 99.
    stream, starts = record_code_starts(build, (Simple,))
    if stream.finish()[0] & 0x7F != 0x10:
        raise ValueError("header_corners: the first seven bits must be WBITS 0, ISLAST 0, MNIBBLES 0 and 001")
    if starts[-2:] != [761, 798]:
        raise ValueError("header_corners: the simple code of literal tree 1 does not start at bit 798")
    return finish(stream, "header_corners",
                  "a 10-byte first meta-block, 17 literal block types, literal and distance maps, distance types "
                  "0, 1, 0, 1, and a simple code whose NSYM field starts byte 100")


def implicit_block_ends():
    generator = random.Random(32)
    stream = Stream(16)
    text = inputs.english(800, 32)
    position = 0

    # End each meta-block with copies that reuse the last distance and insert nothing, the last one
    # reaching MLEN right after another
    for copies in ((23, 60), (30, 64), (54, 30), (69, 69), (45, 38), (12, 23, 69), (60, 2), (2, 9, 64)):
        literals = text[position:position + 24]
        position += 24
        commands = [Command(literals, 8, ("distance", generator.randrange(9, 24)), ring=False)]
        commands += [Command(b"", copy, 0, implicit=True) for copy in copies]
        stream.compressed(MetaBlock(commands))

    # Transform 73 lengthens a word by 13 bytes, and the copy that ends the meta-block then follows the word
    for length, last_copy in ((4, 69), (10, 64), (8, 54)):
        literals = text[position:position + 24]
        position += 24
        commands = [Command(literals, 8, ("distance", generator.randrange(20, 48)), ring=False),
                    Command(b"", length, ("dictionary", 73, generator.randrange(1 << model.DICTIONARY_SIZE_BITS[length]))),
                    Command(b"", last_copy, 0, implicit=True)]
        stream.compressed(MetaBlock(commands))
    stream.compressed(MetaBlock([Command(text[position:position + 6], 4, ("distance", 9), ring=False),
                                 tail_command(text[position + 6:position + 12])]), last=True)
    return finish(stream, "implicit_block_ends",
                  "meta-blocks that end with copies of 2 to 69 bytes reusing the last distance with no insert, "
                  "after another such copy or a word lengthened by 13 bytes")
def code_lengths_at_end():
    stream = Stream(16)

    # The 66 literals take five extra bits, which bring the end of the stream onto a byte boundary
    stream.compressed(MetaBlock([Command(b"b" * 66, 4, None)]))

    # The last meta-block's distance code is never used. Its 64 lengths of 6 take no bits under a
    # one-length code-length code, and the five literals and the command take none either, so the
    # stream ends on the last code-length code length, in the top two bits of byte 20.
    block = MetaBlock([Command(b"a" * 5, 4, None)], literal_codes={0: Simple([ord("a")])},
                      distance_codes={0: Complex([6] * 64, run_length=False)})
    stream.compressed(block, last=True)
    if stream.writer.position() != 8 * 21:
        raise ValueError("code_lengths_at_end: the stream must end on a byte boundary")
    return finish(stream, "code_lengths_at_end",
                  "a last meta-block that ends on its distance code's code-length code, with no padding")


def long_copy_stream(fillers, first, second, left, insert, switch=False):
    # Write 64 bytes of text, then a last meta-block of copies without inserts that ends with commands A and B,
    # given as (copy, distance), and command C, whose insert is the given count of literals. B's distance may
    # also be a ring code ("code", n) or None for the last distance. MLEN leaves left bytes after A's copy.
    # With switch set, C has a command block type of its own.
    text = inputs.english(300, 38)
    stream = Stream(16)
    stream.uncompressed(text[:64])
    commands = [Command(b"", 4 + index % 3, ("distance", 5 + 3 * (index % 8)), ring=False)
                for index in range(fillers)]
    commands.append(Command(b"", first[0], ("distance", first[1]), ring=False))
    if second[1] is None:
        commands.append(Command(b"", second[0], 0, implicit=True))
    elif isinstance(second[1], tuple):
        commands.append(Command(b"", second[0], second[1]))
    else:
        commands.append(Command(b"", second[0], ("distance", second[1]), ring=False))
    commands.append(Command(text[64:64 + insert], 4, None))
    produced = sum(item.copy for item in commands[:-2])
    blocks = {}
    if switch:
        blocks = {"command_types": 2, "command_blocks": [(0, fillers + 2), (1, 1)]}
    stream.compressed(MetaBlock(commands, **blocks), last=True, declared_length=produced + left)
    return stream


def check_last_tokens(name, data, expected):
    # Compare the model's last tokens with the fields given, the kind and code alone for an EVENT token
    tokens = model.decode(data).tokens[-len(expected):]
    if [token[:len(fields)] for token, fields in zip(tokens, expected)] != expected:
        raise ValueError("%s: the model's tokens end with %r" % (name, tokens))


def long_copy_insert_fault(number, first, second, left, insert):
    name = "long_copy_insert_fault_%d" % number
    data = long_copy_stream(8, first, second, left, insert).finish()
    check_last_tokens(name, data, [(model.KIND_INSERT_COPY, 0, second[0]), (model.KIND_DISTANCE,),
                                   (model.KIND_EVENT, model.EVENT_ERROR)])
    distance = model.decode(data).tokens[-2][1]
    if second[1] is None:
        how = "the last distance, %d" % distance
    elif isinstance(second[1], tuple):
        how = "ring code %d, distance %d" % (second[1][1], distance)
    else:
        how = "distance %d" % distance
    return {"name": name, "stream": data, "expect": "error",
            "text": "copy of %d at distance %d, INSERT_COPY(0, %d) at %s, then an insert of %d with %d bytes "
                    "left (ERROR)" % (first[0], first[1], second[0], how, insert, left - second[0])}


def long_copy_copy_fault():
    name = "long_copy_copy_fault"
    data = long_copy_stream(8, (119, 9), (30, 5), 19, 32).finish()
    check_last_tokens(name, data, [(model.KIND_INSERT_COPY, 0, 30), (model.KIND_EVENT, model.EVENT_ERROR)])
    return {"name": name, "stream": data, "expect": "error",
            "text": "copy of 119 at distance 9, then INSERT_COPY(0, 30) at distance 5 with 19 bytes left (ERROR)"}


def long_copy_cut(name, field, where, switch=False):
    # Cut the stream of long_copy_insert_fault_1 at the first byte boundary inside a field of B or C, with as
    # many filler commands as it takes to bring a boundary there. B has the last distance, C the last command.
    for fillers in range(6, 60):
        stream = long_copy_stream(fillers, (119, 9), (6, 5), 25, 32, switch)
        fields = stream.fields
        command = max(index for index, item in enumerate(fields) if item[0] == "command")
        distance = max(index for index, item in enumerate(fields) if item[0] == "distance")
        if field == "distance bits":
            low, high = fields[distance][2:]
        elif field == "switch":
            if fields[command - 1][0] != "switch":
                raise ValueError("%s: no block switch before command C" % name)
            low, high = fields[command - 1][1], fields[command - 1][3]
        elif field == "command":
            low, high = fields[command][1:3]
        else:
            low, high = fields[command][2:]
        cut = low // 8 + 1
        if 8 * cut < high:
            break
    else:
        raise ValueError("%s: no filler count puts a byte boundary inside the %s" % (name, field))
    data = stream.finish()[:cut]
    expected = [(model.KIND_INSERT_COPY, 0, 6)]
    if field != "distance bits":
        expected.append((model.KIND_DISTANCE, 5))
    check_last_tokens(name, data, expected)
    return {"name": name, "stream": data, "expect": "cut",
            "text": "copy of 119 at distance 9 and INSERT_COPY(0, 6) at distance 5, cut after byte %d %s (ERROR "
                    "with in_last)" % (cut - 1, where)}


def cases():
    return [
        single_symbol_codes(),
        distance_trees_by_context(),
        postfix3_direct120(),
        largest_parameters(),
        many_literal_trees("literal_trees_40", 5, 40, b"etaoinshrdlucmfw"),
        many_literal_trees("literal_trees_256", 55, 256, b"etaoinsh"),
        block_types_256(),
        firmware_65_types(),
        uniform_then_far_copy(),
        dictionary_utf8(),
        uncompressed_metadata(),
        empty_last(),
        empty_stream(),
        invalid_code_lengths(),
        aligned_headers(),
        near_copy_contexts(),
        metadata_then_uncompressed(),
        eight_distance_trees(),
        far_copies_refilled(),
        zero_distance(),
        header_corners(),
        map_run_past_literal_map(),
        map_run_past_distance_map(),
        length_run_past_tree(),
        firmware_first_block(),
        implicit_block_ends(),
        code_lengths_at_end(),
        map_run_wide(),
        long_copy_insert_fault(1, (119, 9), (6, 5), 25, 32),
        long_copy_insert_fault(2, (40, 9), (6, 5), 25, 32),
        long_copy_insert_fault(3, (250, 2), (6, 5), 25, 32),
        long_copy_insert_fault(4, (69, 31), (12, 7), 26, 40),
        long_copy_insert_fault(5, (119, 9), (6, 5), 25, 22),
        long_copy_insert_fault(6, (119, 9), (6, None), 90, 100),
        long_copy_insert_fault(7, (119, 9), (6, ("code", 1)), 25, 32),
        long_copy_copy_fault(),
        long_copy_cut("long_copy_cut_command", "command", "inside the insert-and-copy code of C"),
        long_copy_cut("long_copy_cut_insert_bits", "insert bits", "inside the insert extra bits of C"),
        long_copy_cut("long_copy_cut_switch", "switch", "inside the command block switch before C", switch=True),
        long_copy_cut("long_copy_cut_distance_bits", "distance bits", "inside the distance extra bits of B"),
    ]
