#!/usr/bin/env python3
import ast
import operator
import re
import sys

import audio_model

MEMORY_WORDS = 256

CONTROL_LOOP0 = 0
CONTROL_LOOP1 = 1
CONTROL_END = 2
CONTROL_SETC = 3
CONTROL_SETS = 4

OPERAND_A = {
    'none': 0, 'coef_low': 1, 'coef_high': 2, 'state': 3,
    'reg': 4, 'product': 5, 'east': 6, 'west': 7,
}
OPERAND_B = {
    'coef_low': 0, 'coef_high': 1, 'state': 2, 'reg': 3,
    'product': 4, 'east': 5, 'west': 6, 'one': 7,
}
ACCUMULATE = {'none': 0, 'add': 1, 'restart': 2, 'fold': 3}
SOURCE = {
    'acc': 0, 'product': 1, 'state': 2, 'coef_low': 3,
    'coef_high': 4, 'east': 5, 'west': 6, 'reg': 7,
}
COEF_ACCESS = {'none': 0, 'inc': 1, 'read': 2}
STATE_ACCESS = {'none': 0, 'inc': 1, 'read': 2, 'write': 3}
SHIFT = {
    'none': 0, 'east': 1, 'west': 2, 'both': 3,
    'load_east': 4, 'load_west': 5, 'load_both': 6,
}


OPERATORS = {
    ast.Add: operator.add, ast.Sub: operator.sub,
    ast.Mult: operator.mul, ast.FloorDiv: operator.floordiv,
}


class AssemblyError(Exception):
    pass


def array_symbols():
    return {'LANES': audio_model.LANES, 'SLOTS': audio_model.SLOTS,
            'WORDS': audio_model.WORDS, 'SLOT_FLOOR': audio_model.SLOT_FLOOR}


def evaluate(text, symbols):
    # integer operands may be expressions of the array sizes, written without spaces
    def value(node):
        if isinstance(node, ast.Constant) and type(node.value) is int:
            return node.value
        if isinstance(node, ast.Name) and node.id in symbols:
            return symbols[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.left), value(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -value(node.operand)
        raise AssemblyError('bad operand %r' % text)

    try:
        tree = ast.parse(text, mode='eval')
    except SyntaxError:
        raise AssemblyError('bad operand %r' % text) from None
    return value(tree.body)


def control_word(operation, low=0):
    return (1 << 63) | (operation << 60) | low


def loop_word(level, iterations, last):
    if not 1 <= iterations <= 4096:
        raise AssemblyError('loop iterations %d out of range' % iterations)
    return control_word(CONTROL_LOOP1 if level else CONTROL_LOOP0,
                        ((iterations - 1) << 48) | (last << 40))


def generator_word(operation, offset, stride, length):
    for value in (offset, stride, length):
        if not 0 <= value <= 255:
            raise AssemblyError('address generator field %d out of range' % value)
    if not stride < length <= audio_model.WORDS:
        raise AssemblyError('need stride < length <= %d' % audio_model.WORDS)
    return control_word(operation, (offset << 16) | (stride << 8) | length)


def register_number(text):
    match = re.fullmatch(r'r([0-7])', text)
    if not match:
        raise AssemblyError('bad register %r' % text)
    return int(match.group(1))


def lookup(table, field, value):
    if value not in table:
        raise AssemblyError('bad %s value %r' % (field, value))
    return table[value]


def datapath_word(a='none', b=None, acc='none', write=None, ra='r0', rb='r0',
                  coef='none', state='none', shift='none', output=False):
    code_a = lookup(OPERAND_A, 'a', a)
    if code_a and b is None:
        raise AssemblyError('a multiply needs operand b')
    code_b = lookup(OPERAND_B, 'b', b) if b is not None else 0
    write_enable = 0
    write_address = 0
    write_source = 0
    if write is not None:
        register, _, source = write.partition(':')
        write_enable = 1
        write_address = register_number(register)
        write_source = lookup(SOURCE, 'write source', source)
    input_word = 0
    if state == 'input':
        state_code = STATE_ACCESS['read']
        input_word = 1
    else:
        state_code = lookup(STATE_ACCESS, 'state', state)
    return ((code_a << 60) | (code_b << 57)
            | (lookup(ACCUMULATE, 'acc', acc) << 55)
            | (write_enable << 54) | (write_address << 51) | (write_source << 48)
            | (register_number(ra) << 45) | (register_number(rb) << 42)
            | (lookup(COEF_ACCESS, 'coef', coef) << 40)
            | (state_code << 38) | (input_word << 37)
            | (lookup(SHIFT, 'shift', shift) << 34)
            | ((1 if output else 0) << 33))


class Program:
    def __init__(self):
        self.items = []
        self.labels = {}
        self.lines = []

    def here(self):
        return len(self.items)

    def label(self, name):
        if name in self.labels:
            raise AssemblyError('label %r defined twice' % name)
        self.labels[name] = self.here()

    def emit(self, item, line=''):
        self.items.append(item)
        self.lines.append(line)

    def setc(self, offset, stride, length, line=''):
        self.emit(generator_word(CONTROL_SETC, offset, stride, length), line)

    def sets(self, offset, stride, length, line=''):
        self.emit(generator_word(CONTROL_SETS, offset, stride, length), line)

    def loop(self, level, iterations, last, line=''):
        self.emit(('loop', level, iterations, last, self.here()), line)

    def end(self, line=''):
        self.emit(control_word(CONTROL_END), line)

    def nop(self, count=1, line=''):
        for _ in range(count):
            self.emit(0, line)

    def dp(self, line='', **fields):
        self.emit(datapath_word(**fields), line)

    def assemble(self):
        words = []
        for item in self.items:
            if isinstance(item, tuple):
                _, level, iterations, last, address = item
                if last not in self.labels:
                    raise AssemblyError('unknown label %r' % last)
                target = self.labels[last]
                if target < address + 2:
                    raise AssemblyError('loop body at %d needs at least two words' % address)
                words.append(loop_word(level, iterations, target))
            else:
                words.append(item)
        if len(words) > MEMORY_WORDS:
            raise AssemblyError('program has %d words' % len(words))
        if control_word(CONTROL_END) not in words:
            raise AssemblyError('program has no end')
        return words


def parse_fields(tokens):
    fields = {}
    for token in tokens:
        if token == 'output':
            fields['output'] = True
            continue
        key, sep, value = token.partition('=')
        if not sep:
            raise AssemblyError('expected key=value, got %r' % token)
        fields[key] = value
    return fields


def parse(text, symbols=None):
    if symbols is None:
        symbols = array_symbols()
    program = Program()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split('#', 1)[0].strip()
        try:
            while True:
                match = re.match(r'([A-Za-z_]\w*):\s*', line)
                if not match:
                    break
                program.label(match.group(1))
                line = line[match.end():]
            if not line:
                continue
            mnemonic, *tokens = line.split()
            if mnemonic in ('setc', 'sets'):
                fields = parse_fields(tokens)
                arguments = [evaluate(fields.pop(key), symbols)
                             for key in ('offset', 'stride', 'length')]
                if fields:
                    raise AssemblyError('unknown fields %s' % sorted(fields))
                getattr(program, mnemonic)(*arguments, line=raw)
            elif mnemonic in ('loop0', 'loop1'):
                if len(tokens) != 2:
                    raise AssemblyError('loop needs iterations and a label')
                program.loop(int(mnemonic[-1]), evaluate(tokens[0], symbols), tokens[1], line=raw)
            elif mnemonic == 'end':
                program.end(line=raw)
            elif mnemonic == 'nop':
                program.nop(evaluate(tokens[0], symbols) if tokens else 1, line=raw)
            elif mnemonic == 'dp':
                program.dp(line=raw, **parse_fields(tokens))
            else:
                raise AssemblyError('unknown mnemonic %r' % mnemonic)
        except (AssemblyError, TypeError, ValueError) as error:
            raise AssemblyError('line %d: %s' % (number, error)) from None
    return program


def assemble_text(text, symbols=None):
    return parse(text, symbols).assemble()


def assemble_file(path, symbols=None):
    with open(path) as source:
        return assemble_text(source.read(), symbols)


def main(arguments):
    if len(arguments) != 1:
        sys.exit('usage: assembler.py PROGRAM.s')
    with open(arguments[0]) as source:
        program = parse(source.read())
    for address, (word, line) in enumerate(zip(program.assemble(), program.lines)):
        print('%02x  %016x  %s' % (address, word, line.strip()))


if __name__ == '__main__':
    main(sys.argv[1:])
