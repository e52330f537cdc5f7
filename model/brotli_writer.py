# Brotli bit-level writer

import heapq

import dce_model as model


class BitWriter:
    def __init__(self):
        self.bits = []

    def write(self, value, count):
        assert 0 <= value < (1 << count), (value, count)
        for index in range(count):
            self.bits.append((value >> index) & 1)

    def write_code(self, code, length):
        for index in range(length - 1, -1, -1):
            self.bits.append((code >> index) & 1)

    def align(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def position(self):
        return len(self.bits)

    def to_bytes(self):
        padded = self.bits + [0] * (-len(self.bits) % 8)
        data = bytearray()
        for index in range(0, len(padded), 8):
            data.append(sum(bit << shift for shift, bit in enumerate(padded[index:index + 8])))
        return bytes(data)


def canonical_codes(lengths):
    codes = {}
    code = 0
    for length in range(1, 16):
        for symbol, symbol_length in enumerate(lengths):
            if symbol_length == length:
                codes[symbol] = (code, length)
                code += 1
        code <<= 1
    return codes


def huffman_lengths(frequencies, limit):
    # Raise the smallest weights until no code is longer than the limit.
    used = [symbol for symbol, count in enumerate(frequencies) if count]
    lengths = [0] * len(frequencies)
    if len(used) == 1:
        lengths[used[0]] = 1
        return lengths
    floor = 1
    while True:
        heap = [(max(frequencies[symbol], floor), symbol, [symbol]) for symbol in used]
        heapq.heapify(heap)
        depth = dict.fromkeys(used, 0)
        order = len(frequencies)
        while len(heap) > 1:
            weight_a, _, group_a = heapq.heappop(heap)
            weight_b, _, group_b = heapq.heappop(heap)
            for symbol in group_a + group_b:
                depth[symbol] += 1
            heapq.heappush(heap, (weight_a + weight_b, order, group_a + group_b))
            order += 1
        if max(depth.values()) <= limit:
            for symbol in used:
                lengths[symbol] = depth[symbol]
            return lengths
        floor *= 2


class Simple:
    def __init__(self, symbols, tree_select=False):
        assert 1 <= len(symbols) <= 4
        self.symbols = list(symbols)
        self.tree_select = tree_select

    def lengths(self, alphabet_size):
        count = len(self.symbols)
        if count == 1:
            shape = [0]
        elif count == 2:
            shape = [1, 1]
        elif count == 3:
            shape = [1, 2, 2]
        elif self.tree_select:
            shape = [1, 2, 3, 3]
        else:
            shape = [2, 2, 2, 2]
        lengths = [0] * alphabet_size
        for symbol, length in zip(self.symbols, shape):
            lengths[symbol] = length
        return lengths

    def write(self, writer, alphabet_size):
        writer.write(1, 2)
        writer.write(len(self.symbols) - 1, 2)
        for symbol in self.symbols:
            writer.write(symbol, model.alphabet_bits(alphabet_size))
        if len(self.symbols) == 4:
            writer.write(1 if self.tree_select else 0, 1)


class Complex:
    def __init__(self, lengths, run_length=True, skip=None):
        self.code_lengths = list(lengths)
        self.run_length = run_length
        self.skip = skip

    def lengths(self, alphabet_size):
        assert len(self.code_lengths) <= alphabet_size
        return self.code_lengths + [0] * (alphabet_size - len(self.code_lengths))

    def write(self, writer, alphabet_size):
        lengths = self.lengths(alphabet_size)
        assert sum(32768 >> length for length in lengths if length) == 32768, "code not complete"
        last = max(symbol for symbol, length in enumerate(lengths) if length)
        sequence = length_sequence(lengths[:last + 1], self.run_length)

        # Write the code-length code
        histogram = [0] * 18
        for symbol, _, _ in sequence:
            histogram[symbol] += 1
        length_lengths = huffman_lengths(histogram, 5)
        skip = self.skip
        if skip is None:
            skip = 0
            if length_lengths[1] == 0 and length_lengths[2] == 0:
                skip = 3 if length_lengths[3] == 0 else 2
        writer.write(skip, 2)
        fixed = canonical_codes(model.CODE_LENGTH_CODE_LENGTHS)
        space = 32
        for index in range(skip, 18):
            value = length_lengths[model.CODE_LENGTH_ORDER[index]]
            writer.write_code(*fixed[value])
            if value:
                space -= 32 >> value
                if space <= 0:
                    break

        # Write the symbol lengths
        single = sum(1 for value in length_lengths if value) == 1
        codes = canonical_codes(length_lengths)
        for symbol, extra, extra_bits in sequence:
            if not single:
                writer.write_code(*codes[symbol])
            writer.write(extra, extra_bits)


def length_sequence(lengths, run_length):
    sequence = []
    previous = 8
    index = 0
    while index < len(lengths):
        value = lengths[index]
        run = 1
        while index + run < len(lengths) and lengths[index + run] == value:
            run += 1
        index += run
        if not run_length:
            sequence += [(value, 0, 0)] * run
            continue
        if value == 0:
            sequence += zero_run(run)
        else:
            sequence += value_run(previous, value, run)
            previous = value
    return sequence


def zero_run(count):
    result = []
    if count == 11:
        result.append((0, 0, 0))
        count -= 1
    if count < 3:
        return result + [(0, 0, 0)] * count
    count -= 3
    repeats = []
    while True:
        repeats.append((17, count & 7, 3))
        count >>= 3
        if count == 0:
            break
        count -= 1
    return result + repeats[::-1]


def value_run(previous, value, count):
    result = []
    if previous != value:
        result.append((value, 0, 0))
        count -= 1
    if count == 7:
        result.append((value, 0, 0))
        count -= 1
    if count < 3:
        return result + [(value, 0, 0)] * count
    count -= 3
    repeats = []
    while True:
        repeats.append((16, count & 3, 2))
        count >>= 2
        if count == 0:
            break
        count -= 1
    return result + repeats[::-1]


def code_for(spec, frequencies, alphabet_size):
    if spec is None:
        used = [symbol for symbol, count in enumerate(frequencies) if count]
        if len(used) <= 1:
            spec = Simple(used or [0])
        else:
            spec = Complex(huffman_lengths(frequencies + [0] * (alphabet_size - len(frequencies)), 15))
    lengths = spec.lengths(alphabet_size)
    for symbol, count in enumerate(frequencies):
        if count and not lengths[symbol] and not (isinstance(spec, Simple) and spec.symbols == [symbol]):
            raise ValueError("symbol %d used but not in its code" % symbol)
    return spec, lengths


class Command:
    # A distance is None for a command that ends the meta-block after its
    # literals, an int (ring codes allowed), ("distance", value), ("code", code)
    # or ("dictionary", transform, index).

    def __init__(self, literals, copy=0, distance=None, implicit=False, ring=True):
        self.literals = bytes(literals)
        self.copy = copy
        self.distance = distance
        self.implicit = implicit
        self.ring = ring


class MetaBlock:
    def __init__(self, commands, literal_types=1, command_types=1, distance_types=1,
                 literal_blocks=None, command_blocks=None, distance_blocks=None,
                 modes=None, literal_map=None, literal_trees=1, distance_map=None,
                 distance_trees=1, postfix_bits=0, direct_codes=0,
                 literal_codes=None, command_codes=None, distance_codes=None,
                 type_codes=None, count_codes=None, map_run_max=None, map_mtf=False,
                 map_codes=None, length=None):
        self.commands = commands
        self.types = [literal_types, command_types, distance_types]
        self.blocks = [literal_blocks, command_blocks, distance_blocks]
        self.modes = modes or [model.CONTEXT_LSB6] * literal_types
        self.literal_map = literal_map or [0] * (64 * literal_types)
        self.literal_trees = literal_trees
        self.distance_map = distance_map or [0] * (4 * distance_types)
        self.distance_trees = distance_trees
        self.postfix_bits = postfix_bits
        self.direct_codes = direct_codes
        self.literal_codes = literal_codes or {}
        self.command_codes = command_codes or {}
        self.distance_codes = distance_codes or {}
        self.type_codes = type_codes or {}
        self.count_codes = count_codes or {}
        self.map_run_max = map_run_max or {}
        self.map_mtf = map_mtf
        self.map_codes = map_codes or {}
        self.length = length
        assert len(self.literal_map) == 64 * literal_types
        assert len(self.distance_map) == 4 * distance_types
        assert max(self.literal_map) < literal_trees
        assert max(self.distance_map) < distance_trees


def length_code(value, bases, extras):
    for code in range(len(bases) - 1, -1, -1):
        if bases[code] <= value:
            assert value - bases[code] < (1 << extras[code]), value
            return code, value - bases[code]
    raise ValueError(value)


def command_symbol(insert_code, copy_code, implicit):
    for cell, (insert_base, copy_base) in enumerate(model.COMMAND_CELLS):
        if (cell < 2) != implicit:
            continue
        if insert_base <= insert_code < insert_base + 8 and copy_base <= copy_code < copy_base + 8:
            return (cell << 6) | ((insert_code - insert_base) << 3) | (copy_code - copy_base)
    raise ValueError("no command cell for insert code %d copy code %d" % (insert_code, copy_code))


def distance_code(distance, postfix_bits, direct_codes):
    if distance <= direct_codes:
        return distance + 15, 0, 0
    value = distance - direct_codes - 1
    postfix = value & ((1 << postfix_bits) - 1)
    word = (value >> postfix_bits) + 4
    extra_bits = word.bit_length() - 2
    high = 2 * (extra_bits - 1) + ((word >> extra_bits) & 1)
    code = 16 + direct_codes + (high << postfix_bits) + postfix
    return code, word & ((1 << extra_bits) - 1), extra_bits


def write_count_256(writer, count):
    value = count - 1
    if value == 0:
        writer.write(0, 1)
        return
    writer.write(1, 1)
    width = value.bit_length() - 1
    writer.write(width, 3)
    writer.write(value - (1 << width), width)


class Category:
    def __init__(self, count_types, blocks, allowed=None):
        self.count_types = count_types
        self.allowed = allowed
        self.blocks = list(blocks or [(0, 1 << 24)])
        assert self.blocks[0][0] == 0
        self.index = 0
        self.remaining = self.blocks[0][1]
        self.type = 0
        self.previous = 1
        self.events = []

    def step(self):
        if self.remaining == 0:
            self.index += 1
            new_type, count = self.blocks[self.index]
            candidates = [new_type + 2]
            if new_type == (self.type + 1) % self.count_types:
                candidates.insert(0, 1)
            if new_type == self.previous:
                candidates.insert(0, 0)
            if self.allowed is not None:
                candidates = [symbol for symbol in candidates if symbol in self.allowed]
            symbol = candidates[0]
            self.previous = self.type
            self.type = new_type
            self.remaining = count
            self.events.append((symbol, count))
            self.remaining -= 1
            return self.type, (symbol, count)
        self.remaining -= 1
        return self.type, None


def dictionary_word(length, transform, index):
    # Take the word from the reference decoder, because the dictionary is not kept here.
    import brotli
    stream = Stream(window_bits=10, placeholder_words=True)
    word_id = (transform << model.DICTIONARY_SIZE_BITS[length]) | index
    produced = model.transformed_length(length, transform)

    # A transform can omit every byte of the word, and a meta-block cannot be empty
    if produced == 0:
        return b""
    stream.compressed(MetaBlock([Command(b"", length, ("distance", 1 + word_id))], length=produced), last=True)
    return brotli.decompress(stream.finish())


class Stream:
    def __init__(self, window_bits=16, placeholder_words=False):
        self.writer = BitWriter()
        self.output = bytearray()
        self.ring = [16, 15, 11, 4]
        self.window_bits = window_bits
        self.window = (1 << window_bits) - 16
        self.placeholder_words = placeholder_words
        self.meta_block_starts = []
        self.fields = []
        self.write_window_bits(window_bits)

    def write_window_bits(self, bits):
        writer = self.writer
        if bits == 16:
            writer.write(0, 1)
        elif bits >= 18:
            writer.write(1, 1)
            writer.write(bits - 17, 3)
        elif bits == 17:
            writer.write(1, 1)
            writer.write(0, 3)
            writer.write(0, 3)
        else:
            writer.write(1, 1)
            writer.write(0, 3)
            writer.write(bits - 8, 3)

    def write_length(self, length):
        value = length - 1
        nibbles = max(4, (value.bit_length() + 3) // 4)
        self.writer.write(nibbles - 4, 2)
        self.writer.write(value, 4 * nibbles)

    def begin(self, last):
        self.meta_block_starts.append(self.writer.position())
        self.writer.write(1 if last else 0, 1)
        if last:
            self.writer.write(0, 1)

    def empty_last(self):
        self.meta_block_starts.append(self.writer.position())
        self.writer.write(1, 1)
        self.writer.write(1, 1)

    def metadata(self, payload, last=False):
        self.begin(last)
        writer = self.writer
        writer.write(3, 2)
        writer.write(0, 1)
        size = len(payload)
        if size == 0:
            writer.write(0, 2)
        else:
            count = max(1, ((size - 1).bit_length() + 7) // 8)
            writer.write(count, 2)
            writer.write(size - 1, 8 * count)
        writer.align()
        for byte in payload:
            writer.write(byte, 8)

    def uncompressed(self, data):
        self.begin(False)
        self.write_length(len(data))
        self.writer.write(1, 1)
        self.writer.align()
        for byte in data:
            self.writer.write(byte, 8)
        self.output += data

    def compressed(self, block, last=False, declared_length=None):
        # A declared length below the commands' output gives an invalid meta-block
        plan = self.plan(block)
        self.begin(last)
        self.write_length(plan["length"] if declared_length is None else declared_length)
        if not last:
            self.writer.write(0, 1)
        self.write_header(block, plan)
        self.write_data(plan)

    def finish(self):
        return self.writer.to_bytes()

    def plan(self, block):
        categories = []
        for category, (count, blocks) in enumerate(zip(block.types, block.blocks)):
            spec = block.type_codes.get(category)
            allowed = None
            if isinstance(spec, Simple):
                allowed = set(spec.symbols)
            elif spec is not None:
                allowed = {symbol for symbol, length in enumerate(spec.lengths(count + 2)) if length}
            categories.append(Category(count, blocks, allowed))
        literal, command, distance = categories
        events = []
        literal_use = [[0] * 256 for _ in range(block.literal_trees)]
        command_use = [[0] * 704 for _ in range(block.types[1])]
        alphabet = 16 + block.direct_codes + (48 << block.postfix_bits)
        distance_use = [[0] * alphabet for _ in range(block.distance_trees)]
        produced = 0
        contexts = []

        for position, item in enumerate(block.commands):
            last_command = position == len(block.commands) - 1
            if item.distance is None and not item.literals:
                raise ValueError("a command that ends the meta-block needs literals")

            # Choose the command symbol
            command_type, switch = command.step()
            if switch:
                events.append(("switch", 1, switch))
            insert_code, insert_extra = length_code(len(item.literals), model.INSERT_BASE, model.INSERT_EXTRA)
            copy_length = item.copy or 4
            copy_code, copy_extra = length_code(copy_length, model.COPY_BASE, model.COPY_EXTRA)
            symbol = command_symbol(insert_code, copy_code, item.implicit)
            command_use[command_type][symbol] += 1
            events.append(("command", command_type, symbol,
                           (insert_extra, model.INSERT_EXTRA[insert_code]),
                           (copy_extra, model.COPY_EXTRA[copy_code])))

            # Place literals on their trees
            for byte in item.literals:
                literal_type, switch = literal.step()
                if switch:
                    events.append(("switch", 0, switch))
                p1 = self.output[-1] if self.output else 0
                p2 = self.output[-2] if len(self.output) > 1 else 0
                context = model.literal_context(block.modes[literal_type], p1, p2)
                tree = block.literal_map[64 * literal_type + context]
                literal_use[tree][byte] += 1
                events.append(("literal", tree, byte))
                contexts.append((literal_type, context))
                self.output.append(byte)
            produced += len(item.literals)
            if item.distance is None:
                assert last_command and not item.implicit
                break

            # Choose the distance code
            max_distance = min(self.window, len(self.output))
            if item.implicit:
                distance_value = self.ring[3]
                code = 0
            else:
                distance_type, switch = distance.step()
                if switch:
                    events.append(("switch", 2, switch))
                code, extra, extra_bits, distance_value = self.choose_distance(item, block, max_distance)
                tree = block.distance_map[4 * distance_type + model.distance_context(item.copy)]
                distance_use[tree][code] += 1
                events.append(("distance", tree, code, (extra, extra_bits)))

            # Extend the output
            if distance_value > max_distance:
                payload = distance_value - max_distance - 1
                transform = payload >> model.DICTIONARY_SIZE_BITS[item.copy]
                index = payload & ((1 << model.DICTIONARY_SIZE_BITS[item.copy]) - 1)
                if self.placeholder_words:
                    word = bytes(model.transformed_length(item.copy, transform))
                else:
                    word = dictionary_word(item.copy, transform, index)
                self.output += word
                produced += len(word)
            else:
                if code != 0:
                    self.ring = self.ring[1:] + [distance_value]
                for _ in range(item.copy):
                    self.output.append(self.output[-distance_value])
                produced += item.copy

        length = block.length if block.length is not None else produced
        assert length == produced, (length, produced)
        return {"events": events, "length": length, "literal_use": literal_use,
                "command_use": command_use, "distance_use": distance_use,
                "categories": categories, "alphabet": alphabet, "contexts": contexts}

    def literal_contexts(self, block):
        output = bytearray(self.output)
        ring = list(self.ring)
        contexts = self.plan(block)["contexts"]
        self.output = output
        self.ring = ring
        return contexts

    def choose_distance(self, item, block, max_distance):
        distance = item.distance
        if isinstance(distance, tuple) and distance[0] == "code":
            code = distance[1]
            if code < 16:
                back, delta = model.RING_CODES[code]
                return code, 0, 0, self.ring[3 - back] + delta
            assert code < 16 + block.direct_codes
            return code, 0, 0, code - 15
        if isinstance(distance, tuple) and distance[0] == "dictionary":
            word_id = (distance[1] << model.DICTIONARY_SIZE_BITS[item.copy]) | distance[2]
            distance = max_distance + 1 + word_id
        elif isinstance(distance, tuple) and distance[0] == "distance":
            distance = distance[1]
        elif item.ring:
            for code in range(4):
                if self.ring[3 - code] == distance:
                    return code, 0, 0, distance
        code, extra, extra_bits = distance_code(distance, block.postfix_bits, block.direct_codes)
        return code, extra, extra_bits, distance

    def write_header(self, block, plan):
        writer = self.writer
        categories = plan["categories"]

        # Write block types and first counts
        for category, state in enumerate(categories):
            write_count_256(writer, state.count_types)
            if state.count_types < 2:
                continue
            type_use = [0] * (state.count_types + 2)
            count_use = [0] * 26
            counts = [state.blocks[0][1]] + [count for _, count in state.events]
            for symbol, _ in state.events:
                type_use[symbol] += 1
            for count in counts:
                code, _ = length_code(count, model.BLOCK_COUNT_BASE, model.BLOCK_COUNT_EXTRA)
                count_use[code] += 1
            type_spec, type_lengths = code_for(block.type_codes.get(category), type_use, state.count_types + 2)
            count_spec, count_lengths = code_for(block.count_codes.get(category), count_use, 26)
            type_spec.write(writer, state.count_types + 2)
            count_spec.write(writer, 26)
            state.type_table = code_table(type_spec, type_lengths)
            state.count_table = code_table(count_spec, count_lengths)
            self.write_block_count(state, state.blocks[0][1])

        # Write distance parameters and modes
        writer.write(block.postfix_bits, 2)
        writer.write(block.direct_codes >> block.postfix_bits, 4)
        for mode in block.modes:
            writer.write(mode, 2)

        # Write context maps
        write_count_256(writer, block.literal_trees)
        if block.literal_trees > 1:
            self.write_context_map(block, block.literal_map, block.literal_trees, 0)
        write_count_256(writer, block.distance_trees)
        if block.distance_trees > 1:
            self.write_context_map(block, block.distance_map, block.distance_trees, 2)

        # Write prefix codes
        self.literal_tables = []
        for tree in range(block.literal_trees):
            spec, lengths = code_for(block.literal_codes.get(tree), plan["literal_use"][tree], 256)
            spec.write(writer, 256)
            self.literal_tables.append(code_table(spec, lengths))
        self.command_tables = []
        for tree in range(block.types[1]):
            spec, lengths = code_for(block.command_codes.get(tree), plan["command_use"][tree], 704)
            spec.write(writer, 704)
            self.command_tables.append(code_table(spec, lengths))
        self.distance_tables = []
        for tree in range(block.distance_trees):
            spec, lengths = code_for(block.distance_codes.get(tree), plan["distance_use"][tree], plan["alphabet"])
            spec.write(writer, plan["alphabet"])
            self.distance_tables.append(code_table(spec, lengths))

    def write_block_count(self, state, count):
        code, extra = length_code(count, model.BLOCK_COUNT_BASE, model.BLOCK_COUNT_EXTRA)
        write_symbol(self.writer, state.count_table, code)
        self.writer.write(extra, model.BLOCK_COUNT_EXTRA[code])

    def write_context_map(self, block, values, tree_count, category):
        writer = self.writer
        if block.map_mtf:
            order = list(range(256))
            coded = []
            for value in values:
                position = order.index(value)
                coded.append(position)
                order.insert(0, order.pop(position))
        else:
            coded = list(values)
        run_max = block.map_run_max.get(category, 0)

        # Encode zero runs
        symbols = []
        index = 0
        while index < len(coded):
            if coded[index] != 0 or run_max == 0:
                symbols.append((coded[index] + run_max if coded[index] else 0, 0, 0))
                index += 1
                continue
            run = 1
            while index + run < len(coded) and coded[index + run] == 0:
                run += 1
            index += run
            while run > 0:
                if run == 1:
                    symbols.append((0, 0, 0))
                    break
                prefix = min(run.bit_length() - 1, run_max)
                take = min(run, (1 << (prefix + 1)) - 1)
                symbols.append((prefix, take - (1 << prefix), prefix))
                run -= take

        if run_max:
            writer.write(1, 1)
            writer.write(run_max - 1, 4)
        else:
            writer.write(0, 1)
        alphabet = tree_count + run_max
        use = [0] * alphabet
        for symbol, _, _ in symbols:
            use[symbol] += 1
        spec, lengths = code_for(block.map_codes.get(category), use, alphabet)
        spec.write(writer, alphabet)
        table = code_table(spec, lengths)
        for symbol, extra, extra_bits in symbols:
            write_symbol(writer, table, symbol)
            writer.write(extra, extra_bits)
        writer.write(1 if block.map_mtf else 0, 1)

    def write_data(self, plan):
        # Note where each symbol starts, where its code word ends and where its extra bits end
        writer = self.writer
        categories = plan["categories"]
        for event in plan["events"]:
            kind = event[0]
            start = writer.position()
            if kind == "switch":
                state = categories[event[1]]
                symbol, count = event[2]
                write_symbol(writer, state.type_table, symbol)
                code_end = writer.position()
                self.write_block_count(state, count)
            elif kind == "command":
                write_symbol(writer, self.command_tables[event[1]], event[2])
                code_end = writer.position()
                writer.write(*event[3])
                writer.write(*event[4])
            elif kind == "literal":
                write_symbol(writer, self.literal_tables[event[1]], event[2])
                code_end = writer.position()
            else:
                write_symbol(writer, self.distance_tables[event[1]], event[2])
                code_end = writer.position()
                writer.write(*event[3])
            self.fields.append((kind, start, code_end, writer.position()))


def code_table(spec, lengths):
    if isinstance(spec, Simple) and len(spec.symbols) == 1:
        return {spec.symbols[0]: (0, 0)}
    return canonical_codes(lengths)


def write_symbol(writer, table, symbol):
    code, length = table[symbol]
    writer.write_code(code, length)
