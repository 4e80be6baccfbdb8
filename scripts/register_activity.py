#!/usr/bin/env python3
import argparse
import ast
import os
import re
import subprocess
import sys

DUMP_MODULE = "register_activity_dump"
DUMP_FILE = "activity.vcd"
LISTED_BITS = 32
CANDIDATE_POINTS = 10.0

# Clock gate wrappers by module: the free-running clock input and the gated clock output.
CLOCK_GATES = {"me_clock_gate": ("clk", "gated_clk")}


class Failure(Exception):
    pass


# SOURCE TOKENS
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d*'[sS]?[bodhBODH]\s*[0-9a-fA-FxXzZ_?]+|\d*'[01xXzZ]\b|\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_$][\w$]*|\\\S+)
  | (?P<operator><<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|\+:|-:|::|\+\+|--|\+=|-=|\*\*|->|.)
""", re.VERBOSE | re.DOTALL)

DECLARATION_WORDS = {"logic", "wire", "reg", "bit", "int", "integer", "byte", "shortint", "longint", "real",
                     "string", "var", "tri", "genvar", "localparam", "parameter", "typedef", "enum", "struct",
                     "signed", "unsigned", "const", "automatic", "static"}
SKIPPED_WORDS = {"assign", "import", "export", "timeunit", "timeprecision", "default", "defparam"}


class Token:
    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line


def strip_comments(text):
    def blank(match):
        found = match.group(0)
        if found.startswith('"'):
            return found
        return re.sub(r"[^\n]", " ", found)
    return re.sub(r'"(?:\\.|[^"\\])*"|//[^\n]*|/\*.*?\*/', blank, text, flags=re.DOTALL)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    text = strip_comments(text)
    while position < len(text):
        match = TOKEN.match(text, position)
        kind = match.lastgroup
        value = match.group(0)
        if value == "`":
            raise Failure(f"{path}:{line}: compiler directives are not read by this script")
        if kind != "space":
            tokens.append(Token(kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Cursor:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index].text if index < len(self.tokens) else None

    def line(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index].line
        return self.tokens[-1].line if self.tokens else 0

    def take(self, expected=None, hint=None):
        if self.index >= len(self.tokens):
            raise self.error(f"text ends where {expected or hint or 'more'} was expected")
        token = self.tokens[self.index]
        if expected is not None and token.text != expected:
            raise self.error(f"'{expected}' expected, found '{token.text}'")
        self.index += 1
        return token.text

    def take_name(self):
        token = self.tokens[self.index] if self.index < len(self.tokens) else None
        if token is None or token.kind != "name":
            raise self.error(f"a name expected, found '{token.text if token else 'the end'}'")
        self.index += 1
        return token.text

    def error(self, text):
        return Failure(f"{self.path}:{self.line()}: {text}")

    # Tokens up to the closing bracket of the one just taken.
    def balanced(self, opening):
        closing = {"(": ")", "[": "]", "{": "}"}[opening]
        depth = 1
        start = self.index
        while depth:
            text = self.take(hint=closing)
            if text == opening:
                depth += 1
            elif text == closing:
                depth -= 1
        return [token.text for token in self.tokens[start:self.index - 1]]

    # Tokens up to the next stop word outside brackets; the stop word is taken too.
    def until(self, stops=(";",)):
        words = []
        while True:
            text = self.take(hint=stops[0])
            if text in stops:
                return words
            words.append(text)
            if text in "([{":
                words.extend(self.balanced(text))
                words.append({"(": ")", "[": "]", "{": "}"}[text])


def split_top(words, separator=","):
    parts = [[]]
    depth = 0
    for word in words:
        if word in "([{":
            depth += 1
        elif word in ")]}":
            depth -= 1
        if word == separator and depth == 0:
            parts.append([])
        else:
            parts[-1].append(word)
    return [part for part in parts if part]


def last_name(words):
    depth = 0
    found = None
    for word in words:
        if word in "([{":
            depth += 1
        elif word in ")]}":
            depth -= 1
        elif word == "=" and depth == 0:
            break
        elif depth == 0 and re.fullmatch(r"[A-Za-z_]\w*", word):
            found = word
    return found


# RTL STRUCTURE
class AlwaysBlock:
    def __init__(self, clock, registers, line):
        self.clock = clock
        self.registers = registers
        self.line = line


class Instance:
    def __init__(self, module, name, parameters, connections, line):
        self.module = module
        self.name = name
        self.parameters = parameters
        self.connections = connections
        self.line = line


class Block:
    def __init__(self, label, loop, line):
        self.label = label
        self.loop = loop                # (genvar, first, comparison, bound) or None
        self.line = line
        self.blocks = []
        self.instances = []
        self.always = []
        self.declared = set()
        self.aliases = {}               # plain assign of one name to another
        self.constants = {}


class Module:
    def __init__(self, name, path, tokens):
        self.name = name
        self.path = path
        self.tokens = tokens
        self.parsed = False
        self.parameters = {}
        self.ports = []
        self.body = None


def read_sources(paths):
    modules = {}
    constants = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        tokens = tokenize(text, path)
        index = 0
        while index < len(tokens):
            word = tokens[index].text
            if word in ("module", "package"):
                end_word = "end" + word
                name = tokens[index + 1].text
                end = index + 1
                while end < len(tokens) and tokens[end].text != end_word:
                    end += 1
                if end == len(tokens):
                    raise Failure(f"{path}:{tokens[index].line}: {word} {name} has no {end_word}")
                if word == "module":
                    if name in modules:
                        raise Failure(f"{path}: module {name} is also defined in {modules[name].path}")
                    modules[name] = Module(name, path, tokens[index:end + 1])
                else:
                    read_package(tokens[index + 2:end], path, constants)
                index = end
            index += 1
    return modules, constants


def read_package(tokens, path, constants):
    cursor = Cursor(tokens, path)
    while cursor.peek() is not None:
        if cursor.peek() == "localparam":
            words = cursor.until()
            for part in split_top(words[1:]):
                if "=" in part:
                    name = last_name(part)
                    constants[name] = part[part.index("=") + 1:]
        elif cursor.peek() in ("function", "task"):
            end_word = "end" + cursor.take()
            while cursor.take() != end_word:
                pass
        elif cursor.peek() == "typedef":
            cursor.until()
        else:
            cursor.take()


def parse_module(module):
    cursor = Cursor(module.tokens, module.path)
    cursor.take("module")
    cursor.take_name()
    while cursor.peek() == "import":
        cursor.until()
    if cursor.peek() == "#":
        cursor.take("#")
        cursor.take("(")
        for part in split_top(cursor.balanced("(")):
            if "=" not in part:
                raise cursor.error(f"parameter without a default in {module.name}")
            module.parameters[last_name(part)] = part[part.index("=") + 1:]
    if cursor.peek() == "(":
        cursor.take("(")
        for part in split_top(cursor.balanced("(")):
            name = last_name(part)
            if name is None:
                raise cursor.error(f"port of {module.name} without a name: {' '.join(part)}")
            module.ports.append(name)
    cursor.take(";")
    module.body = Block(None, None, cursor.line())
    parse_items(cursor, module.body, "endmodule")
    module.parsed = True


def parse_items(cursor, block, end_word):
    while True:
        word = cursor.peek()
        line = cursor.line()
        if word is None:
            raise cursor.error(f"text ends before {end_word}")
        if word == end_word:
            cursor.take()
            if end_word == "end" and cursor.peek() == ":":
                cursor.take(":")
                cursor.take_name()
            return
        if word in ("generate", "endgenerate", ";"):
            cursor.take()
        elif word == "for":
            block.blocks.append(parse_generate_loop(cursor))
        elif word == "begin":
            cursor.take()
            label = None
            if cursor.peek() == ":":
                cursor.take(":")
                label = cursor.take_name()
            child = Block(label, None, line)
            parse_items(cursor, child, "end")
            if label is None:
                raise Failure(f"{cursor.path}:{line}: generate block without a label")
            block.blocks.append(child)
        elif word in ("if", "case"):
            raise cursor.error(f"generate {word} is not read by this script")
        elif word == "always_ff":
            block.always.append(parse_always_ff(cursor))
        elif word in ("always_comb", "always_latch", "always", "initial", "final"):
            cursor.take()
            if word == "always" and cursor.peek() == "@":
                cursor.take("@")
                event = cursor.take("(") and cursor.balanced("(")
                if "posedge" in event or "negedge" in event:
                    raise Failure(f"{cursor.path}:{line}: edge-triggered always without _ff is not read by this script")
            elif cursor.peek() == "@":
                raise cursor.error(f"{word} with an event list")
            parse_statement(cursor, Registers())
        elif word in ("function", "task"):
            end = "end" + cursor.take()
            while cursor.take(hint=end) != end:
                pass
        elif word in ("property", "sequence", "covergroup", "clocking"):
            end = {"property": "endproperty", "sequence": "endsequence", "covergroup": "endgroup",
                   "clocking": "endclocking"}[cursor.take()]
            while cursor.take(hint=end) != end:
                pass
        elif word == "assign":
            cursor.take()
            for part in split_top(cursor.until()):
                if len(part) == 3 and part[1] == "=" and re.fullmatch(r"[A-Za-z_]\w*", part[2]):
                    block.aliases[part[0]] = part[2]
        elif word in ("localparam", "parameter"):
            words = cursor.until()
            for part in split_top(words[1:]):
                if "=" in part:
                    name = last_name(part)
                    block.constants[name] = part[part.index("=") + 1:]
                    block.declared.add(name)
        elif word in DECLARATION_WORDS:
            words = cursor.until()
            if word != "typedef":
                for part in split_top(words):
                    name = last_name(part)
                    if name:
                        block.declared.add(name)
        elif word in SKIPPED_WORDS or word in ("assert", "assume", "cover"):
            cursor.until()
        elif cursor.tokens[cursor.index].kind == "name":
            if cursor.peek(1) == ":" and cursor.peek(2) in ("assert", "assume", "cover"):
                cursor.until()
            elif cursor.peek(1) == "#" or (cursor.peek(2) == "(" and cursor.peek(1) not in ("(", "[")
                                            and re.fullmatch(r"[A-Za-z_]\w*", cursor.peek(1) or "")):
                block.instances.append(parse_instance(cursor))
            else:
                words = cursor.until()
                for part in split_top(words):
                    name = last_name(part)
                    if name:
                        block.declared.add(name)
        else:
            raise cursor.error(f"unread text '{word}'")


def parse_generate_loop(cursor):
    line = cursor.line()
    cursor.take("for")
    cursor.take("(")
    header = split_top(cursor.balanced("("), ";")
    if len(header) != 3 or header[0][:1] != ["genvar"] or header[0][2:3] != ["="]:
        raise Failure(f"{cursor.path}:{line}: generate loop header not of the form (genvar I = A; I < B; I++)")
    genvar = header[0][1]
    first = header[0][3:]
    condition = header[1]
    step = header[2]
    if condition[:1] != [genvar] or condition[1:2] not in (["<"], ["<="]):
        raise Failure(f"{cursor.path}:{line}: generate loop condition not of the form {genvar} < B")
    if step not in ([genvar, "++"], ["++", genvar], [genvar, "+=", "1"]):
        raise Failure(f"{cursor.path}:{line}: generate loop step other than {genvar}++")
    if cursor.peek() != "begin" or cursor.peek(1) != ":":
        raise Failure(f"{cursor.path}:{line}: generate loop without a labelled begin")
    cursor.take("begin")
    cursor.take(":")
    label = cursor.take_name()
    block = Block(label, (genvar, first, condition[1], condition[2:]), line)
    parse_items(cursor, block, "end")
    return block


def parse_instance(cursor):
    line = cursor.line()
    module = cursor.take_name()
    parameters = {}
    if cursor.peek() == "#":
        cursor.take("#")
        cursor.take("(")
        for part in split_top(cursor.balanced("(")):
            if part[0] != "." or len(part) < 4 or part[2] != "(" or part[-1] != ")":
                raise Failure(f"{cursor.path}:{line}: parameter of {module} not given by name")
            parameters[part[1]] = part[3:-1]
    name = cursor.take_name()
    if cursor.peek() == "[":
        raise cursor.error(f"instance array {name} is not read by this script")
    cursor.take("(")
    connections = {}
    for part in split_top(cursor.balanced("(")):
        if part == [".", "*"]:
            connections["*"] = None
        elif part[0] == "." and len(part) == 2:
            connections[part[1]] = [part[1]]
        elif part[0] == "." and len(part) >= 4 and part[2] == "(" and part[-1] == ")":
            connections[part[1]] = part[3:-1]
        else:
            connections.setdefault("positional", []).append(part)
    cursor.take(";")
    return Instance(module, name, parameters, connections, line)


# Statements of a procedural block. Nonblocking targets go into registers with their lines.
def parse_statement(cursor, registers):
    word = cursor.peek()
    if word in ("unique", "unique0", "priority"):
        cursor.take()
        word = cursor.peek()
    if word == "begin":
        cursor.take()
        if cursor.peek() == ":":
            cursor.take(":")
            cursor.take_name()
        while cursor.peek() != "end":
            if cursor.peek() is None:
                raise cursor.error("begin without end")
            parse_statement(cursor, registers)
        cursor.take("end")
        if cursor.peek() == ":":
            cursor.take(":")
            cursor.take_name()
    elif word == "if":
        cursor.take()
        cursor.take("(")
        cursor.balanced("(")
        parse_statement(cursor, registers)
        if cursor.peek() == "else":
            cursor.take()
            parse_statement(cursor, registers)
    elif word in ("for", "foreach", "while", "repeat"):
        cursor.take()
        cursor.take("(")
        cursor.balanced("(")
        parse_statement(cursor, registers)
    elif word == "forever":
        cursor.take()
        parse_statement(cursor, registers)
    elif word in ("case", "casez", "casex"):
        cursor.take()
        cursor.take("(")
        cursor.balanced("(")
        if cursor.peek() == "inside":
            cursor.take()
        while cursor.peek() != "endcase":
            if cursor.peek() is None:
                raise cursor.error("case without endcase")
            if cursor.peek() == "default":
                cursor.take()
                if cursor.peek() == ":":
                    cursor.take()
            else:
                cursor.until((":",))
            parse_statement(cursor, registers)
        cursor.take("endcase")
    elif word == "@" or word == "#":
        raise cursor.error("timing control inside a register block")
    else:
        line = cursor.line()
        words = cursor.until()
        depth = 0
        for index, text in enumerate(words):
            if text in "([{":
                depth += 1
            elif text in ")]}":
                depth -= 1
            elif text in ("<=", "=") and depth == 0:
                if words[0] in DECLARATION_WORDS:
                    break
                target = words[:index]
                names = [target[0]] if target[0] != "{" else [item for item in target if re.fullmatch(r"[A-Za-z_]\w*", item)]
                for name in names:
                    if not re.fullmatch(r"[A-Za-z_]\w*", name):
                        raise Failure(f"{cursor.path}:{line}: unread target of an assignment: {' '.join(target)}")
                    if text == "<=" or name not in registers.local_names:
                        registers.append((name, line))
                break
        else:
            # A statement without an assignment declares a variable of the block, or calls a task.
            for part in split_top(words):
                name = last_name(part)
                if name:
                    registers.local_names.add(name)
        if words and words[0] in DECLARATION_WORDS:
            for part in split_top(words):
                name = last_name(part)
                if name:
                    registers.local_names.add(name)


class Registers(list):
    def __init__(self):
        super().__init__()
        self.local_names = set()


def parse_always_ff(cursor):
    line = cursor.line()
    cursor.take("always_ff")
    cursor.take("@")
    cursor.take("(")
    event = cursor.balanced("(")
    if len(event) != 2 or event[0] != "posedge" or not re.fullmatch(r"[A-Za-z_]\w*", event[1]):
        raise Failure(f"{cursor.path}:{line}: always_ff event '{' '.join(event)}' is not a single posedge of a name")
    registers = Registers()
    parse_statement(cursor, registers)
    return AlwaysBlock(event[1], registers, line)


# CONSTANT EXPRESSIONS
ALLOWED_NODES = (ast.Expression, ast.BinOp, ast.UnaryOp, ast.Compare, ast.BoolOp, ast.Constant, ast.Add, ast.Sub,
                 ast.Mult, ast.FloorDiv, ast.Mod, ast.LShift, ast.RShift, ast.USub, ast.UAdd, ast.Not, ast.Lt,
                 ast.LtE, ast.Gt, ast.GtE, ast.Eq, ast.NotEq, ast.And, ast.Or)


def evaluate(words, values, where):
    text = []
    for word in words:
        based = re.fullmatch(r"\d*'[sS]?([bodhBODH])\s*([0-9a-fA-F_]+)", word)
        if based:
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[based.group(1).lower()]
            text.append(str(int(based.group(2).replace("_", ""), base)))
        elif re.fullmatch(r"\d[\d_]*", word):
            text.append(word.replace("_", ""))
        elif re.fullmatch(r"[A-Za-z_]\w*", word):
            if word not in values:
                raise Failure(f"{where}: {word} is not a known constant")
            value = values[word]
            if callable(value):
                value = value()
            text.append(str(value))
        else:
            text.append({"/": "//", "&&": " and ", "||": " or ", "!": " not "}.get(word, word))
    source = " ".join(text)
    try:
        tree = ast.parse(source, mode="eval")
    except SyntaxError:
        raise Failure(f"{where}: cannot evaluate '{' '.join(words)}'")
    for node in ast.walk(tree):
        if not isinstance(node, ALLOWED_NODES):
            raise Failure(f"{where}: cannot evaluate '{' '.join(words)}'")
    return int(eval(compile(tree, where, "eval")))


class Constants(dict):
    # Names are evaluated on first use, so that an unused one that cannot be evaluated does no harm.
    def __init__(self, outer, expressions, where):
        super().__init__(outer)
        for name, words in expressions.items():
            self[name] = lambda words=words, name=name: self.resolve(name, words, where)

    def resolve(self, name, words, where):
        value = evaluate(words, {key: item for key, item in self.items() if key != name}, where)
        self[name] = value
        return value


# ELABORATED HIERARCHY
class Scope:
    def __init__(self, path, module, block, values, parent, instance=None):
        self.path = path                # names below the bench's design instance, generate indices included
        self.module = module
        self.block = block
        self.values = values
        self.parent = parent            # enclosing scope, None at the top
        self.instance = instance        # the Instance that made this scope, for a module scope
        self.children = []

    def is_module_scope(self):
        return self.block is self.module.body

    def name(self):
        return ".".join(self.path)

    def module_scope(self):
        scope = self
        while not scope.is_module_scope():
            scope = scope.parent
        return scope


def elaborate(modules, constants, top, leaves):
    if top not in modules:
        raise Failure(f"top module {top} is not in the RTL files")
    package = Constants({}, constants, "package constants")
    scopes = []

    def enter_module(module, path, overrides, parent, instance):
        if not module.parsed:
            parse_module(module)
        values = Constants(package, {}, module.path)
        for name, words in module.parameters.items():
            if name in overrides:
                values[name] = overrides[name]
            else:
                values[name] = lambda words=words, values=values: evaluate(words, values, f"{module.path}: parameter")
        for name in overrides:
            if name not in module.parameters:
                raise Failure(f"{instance.name}: {module.name} has no parameter {name}")
        values = Constants(values, module.body.constants, module.path)
        scope = Scope(path, module, module.body, values, parent, instance)
        enter_block(scope)
        return scope

    def enter_block(scope):
        scopes.append(scope)
        block = scope.block
        module = scope.module
        for child in block.blocks:
            if child.loop is None:
                sub = Scope(scope.path + [child.label], module, child, Constants(scope.values, child.constants, module.path), scope)
                scope.children.append(sub)
                enter_block(sub)
                continue
            genvar, first, comparison, bound = child.loop
            where = f"{module.path}:{child.line}: generate loop {child.label}"
            start = evaluate(first, scope.values, where)
            stop = evaluate(bound, scope.values, where) + (1 if comparison == "<=" else 0)
            for index in range(start, stop):
                values = Constants(scope.values, {}, module.path)
                values[genvar] = index
                values = Constants(values, child.constants, module.path)
                sub = Scope(scope.path + [f"{child.label}[{index}]"], module, child, values, scope)
                scope.children.append(sub)
                enter_block(sub)
        for instance in block.instances:
            if instance.module in leaves or instance.module not in modules:
                continue
            where = f"{module.path}:{instance.line}: parameters of {instance.name}"
            overrides = {name: evaluate(words, scope.values, where) for name, words in instance.parameters.items()}
            child = enter_module(modules[instance.module], scope.path + [instance.name], overrides, scope, instance)
            scope.children.append(child)

    enter_module(modules[top], [], {}, None, None)
    return scopes


# Scopes that the trace must hold: every scope with a register block and those around it up to its
# module scope, and the top for the domain clocks.
def traced_scopes(scopes):
    wanted = {scopes[0].name(): scopes[0]}
    for scope in scopes:
        if scope.block.always:
            step = scope
            while True:
                wanted[step.name()] = step
                if step.is_module_scope():
                    break
                step = step.parent
    return wanted


# CLOCK SOURCES
# Follows a clock name from the scope that declares it, through ports, wrapper modules and clock gates,
# to a port of the top. Returns the top's clock and the clock gates passed.
def clock_source(scope, name, where):
    gates = []
    seen = set()
    inward = False                      # name is an output port of the module, entered from above
    while True:
        key = (scope.name(), name, inward)
        if key in seen:
            raise Failure(f"{where}: clock {name} loops back on itself")
        seen.add(key)
        declaring = scope
        while name not in declaring.block.declared and not declaring.is_module_scope():
            declaring = declaring.parent
        module_scope = declaring.module_scope()
        module = declaring.module
        is_port = declaring.is_module_scope() and name in module.ports and name not in module.body.declared
        if is_port and not inward:
            if module_scope.parent is None:
                return name, gates
            connection = module_scope.instance.connections
            if "*" in connection and name not in connection:
                words = [name]
            elif name in connection:
                words = connection[name]
            else:
                raise Failure(f"{where}: port {name} of {module_scope.name()} is not connected by name")
            if len(words) != 1 or not re.fullmatch(r"[A-Za-z_]\w*", words[0]):
                raise Failure(f"{where}: port {name} of {module_scope.name()} is connected to '{' '.join(words)}', not to a clock net")
            scope = module_scope.parent
            name = words[0]
            continue
        if not is_port and name not in declaring.block.declared:
            raise Failure(f"{where}: clock {name} is not declared in {module.name}")
        inward = False
        alias = None
        for step in [declaring] + descendants(declaring):
            if name in step.block.aliases and resolves_to(step, name, declaring):
                alias = (step, step.block.aliases[name])
        if alias:
            scope, name = alias
            continue
        drivers = []
        for step in [declaring] + descendants(declaring):
            for instance in step.block.instances:
                for port, words in instance.connections.items():
                    if words == [name] and resolves_to(step, name, declaring):
                        drivers.append((step, instance, port))
        gate_drivers = [item for item in drivers if item[1].module in CLOCK_GATES and item[2] == CLOCK_GATES[item[1].module][1]]
        wrappers = [(step, instance, port, child) for step, instance, port in drivers for child in step.children
                    if child.instance is instance and port in child.module.ports and port_drives(child, port)]
        if len(gate_drivers) == 1 and not wrappers:
            step, instance, port = gate_drivers[0]
            gates.append(".".join(step.path + [instance.name]))
            words = instance.connections.get(CLOCK_GATES[instance.module][0])
            if words is None or len(words) != 1 or not re.fullmatch(r"[A-Za-z_]\w*", words[0]):
                raise Failure(f"{where}: clock gate {instance.name} has no plain clock input")
            scope, name = step, words[0]
        elif len(wrappers) == 1 and not gate_drivers:
            scope, name, inward = wrappers[0][3], wrappers[0][2], True
        else:
            others = ", ".join(f"{item[1].name}.{item[2]}" for item in drivers) or "nothing"
            raise Failure(f"{where}: clock net {name} in {declaring.name() or module.name} is driven by no single clock gate "
                          f"(connected to {others})")


# An output port of a module scope that an assign or an instance inside it drives.
def port_drives(scope, port):
    for step in [scope] + descendants(scope):
        if port in step.block.aliases:
            return True
        for instance in step.block.instances:
            if instance.connections.get(CLOCK_GATES.get(instance.module, (None, None))[1]) == [port]:
                return True
            for child in step.children:
                if child.instance is instance and any(words == [port] for name, words in instance.connections.items()
                                                      if name in child.module.ports and port_drives(child, name)):
                    return True
    return False


def descendants(scope):
    found = []
    for child in scope.children:
        if child.module is scope.module:
            found.append(child)
            found.extend(descendants(child))
    return found


def resolves_to(scope, name, declaring):
    step = scope
    while step is not declaring:
        if name in step.block.declared:
            return False
        step = step.parent
    return True


# TRACE
class Trace:
    def __init__(self, path):
        self.path = path
        self.variables = {}             # full name -> (identifier, width)
        self.scopes = set()
        self.end_time = None


def read_trace_header(handle, path):
    trace = Trace(path)
    stack = []
    words = []
    for line in handle:
        words.extend(line.split())
        while "$end" in words:
            end = words.index("$end")
            command, words = words[:end], words[end + 1:]
            if not command:
                continue
            if command[0] == "$scope":
                stack.append(command[2])
                trace.scopes.add(".".join(stack))
            elif command[0] == "$upscope":
                if not stack:
                    raise Failure(f"{path}: $upscope outside every scope")
                stack.pop()
            elif command[0] == "$var":
                if len(command) < 5:
                    raise Failure(f"{path}: unread $var line: {' '.join(command)}")
                trace.variables[".".join(stack + [command[4]])] = (command[3], int(command[2]))
            elif command[0] == "$enddefinitions":
                return trace
    raise Failure(f"{path}: the trace ends inside its header")


def normalize(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xXzZ" else "0"
    return fill * (width - len(value)) + value


# REGISTER BANKS
class Bank:
    def __init__(self, name, scope, register, line):
        self.name = name
        self.scope = scope
        self.register = register
        self.line = line
        self.elements = []              # (identifier, width)
        self.clock = None
        self.clock_name = None
        self.clock_id = None
        self.domain = None
        self.gates = []
        self.bits = 0
        self.loads = 0
        self.clock_runs = 0


def trace_lookup(trace, prefix, scope, name):
    step = scope
    while True:
        base = ".".join([prefix] + step.path + [name])
        if base in trace.variables:
            return step, [trace.variables[base]]
        elements = [item for key, item in trace.variables.items()
                    if key.startswith(base + "[") and re.fullmatch(r"(\[\d+\])+", key[len(base):])]
        if elements:
            return step, elements
        if step.is_module_scope():
            return None, None
        step = step.parent


def find_banks(scopes, trace, prefix, domains):
    banks = {}
    for scope in scopes:
        module = scope.module
        for block in scope.block.always:
            clock_scope, clock_elements = trace_lookup(trace, prefix, scope, block.clock)
            for register, line in block.registers:
                where = f"{module.path}:{line}"
                bank_scope, elements = trace_lookup(trace, prefix, scope, register)
                if bank_scope is None:
                    raise Failure(f"{where}: register {register} of {scope.name() or module.name} is not in the trace {trace.path}")
                name = ".".join(bank_scope.path + [register])
                if clock_scope is None or len(clock_elements) != 1 or clock_elements[0][1] != 1:
                    raise Failure(f"{where}: bank {name}: its clock {block.clock} is not a 1-bit signal of the trace {trace.path}")
                clock_id = clock_elements[0][0]
                bank = banks.get(name)
                if bank is None:
                    bank = Bank(name, bank_scope, register, line)
                    bank.elements = elements
                    bank.bits = sum(width for _, width in elements)
                    bank.clock = ".".join(clock_scope.path + [block.clock])
                    bank.clock_name = block.clock
                    bank.clock_id = clock_id
                    bank.domain, bank.gates = clock_source(clock_scope, block.clock, f"{where}: bank {name}")
                    if bank.domain not in domains:
                        raise Failure(f"{where}: bank {name} is clocked from {bank.domain}, which is not one of {', '.join(domains)}")
                    banks[name] = bank
                elif bank.clock_id != clock_id:
                    raise Failure(f"{where}: bank {name} is loaded on {block.clock} and on {bank.clock_name}")
    if not banks:
        raise Failure("no register bank found in the RTL")
    return banks


def count_activity(trace_path, trace, banks, prefix, domains):
    marker = trace.variables.get(f"{DUMP_MODULE}.window")
    if marker is None:
        raise Failure(f"{trace_path}: no window marker {DUMP_MODULE}.window in the trace")
    domain_ids = {}
    for domain in domains:
        found = trace.variables.get(f"{prefix}.{domain}")
        if found is None:
            raise Failure(f"{trace_path}: no top clock {prefix}.{domain} in the trace")
        domain_ids[domain] = found[0]
    widths = {identifier: width for identifier, width in trace.variables.values()}
    watched = {marker[0]} | set(domain_ids.values())
    by_element = {}
    for bank in banks.values():
        watched.add(bank.clock_id)
        for identifier, _ in bank.elements:
            watched.add(identifier)
            by_element.setdefault(identifier, []).append(bank)
    values = {}
    cycles = {domain: 0 for domain in domains}
    state = {"opened": False, "closed": False, "time": None}
    changed = {}

    def close_step():
        if not changed:
            return
        counting = values_before(marker[0]) == "1" and values.get(marker[0]) == "1"
        if counting:
            edges = {domain for domain, identifier in domain_ids.items() if rose(identifier)}
            for domain in edges:
                cycles[domain] += 1
            moved = set()
            for identifier in changed:
                if identifier in by_element and changed[identifier] != values[identifier]:
                    moved.update(bank.name for bank in by_element[identifier])
            for bank in banks.values():
                clock_rose = rose(bank.clock_id)
                if bank.domain not in edges:
                    if clock_rose:
                        raise Failure(f"{trace_path}: clock {bank.clock} of bank {bank.name} rises at {state['time']} "
                                      f"without an edge of {bank.domain}")
                    if bank.name in moved:
                        raise Failure(f"{trace_path}: bank {bank.name} changes at {state['time']} without an edge of {bank.domain}")
                    continue
                bank.clock_runs += clock_rose
                bank.loads += bank.name in moved
        if values.get(marker[0]) == "1":
            state["opened"] = True
        elif state["opened"]:
            state["closed"] = True
        changed.clear()

    def values_before(identifier):
        return changed.get(identifier, values.get(identifier))

    def rose(identifier):
        return changed.get(identifier) == "0" and values.get(identifier) == "1"

    def set_value(identifier, value, initial):
        if identifier not in watched:
            return
        value = normalize(value, widths[identifier])
        if not initial and identifier not in changed:
            changed[identifier] = values.get(identifier)
        values[identifier] = value

    with open(trace_path) as handle:
        read_trace_header(handle, trace_path)
        initial = False
        comment = False
        for line in handle:
            for word in line.split() if not line.startswith(("b", "B", "r", "R", "s")) else [line.strip()]:
                if comment:
                    comment = word != "$end"
                elif word == "$comment":
                    comment = True
                elif word.startswith("#"):
                    try:
                        time = int(word[1:])
                    except ValueError:
                        raise Failure(f"{trace_path}: unread time '{word}'")
                    close_step()
                    state["time"] = time
                elif word in ("$dumpvars", "$dumpall", "$dumpon"):
                    initial = True
                elif word == "$dumpoff":
                    raise Failure(f"{trace_path}: the dump is switched off at {state['time']}")
                elif word == "$end":
                    initial = False
                elif word[0] in "01xXzZ" and len(word) > 1:
                    set_value(word[1:], word[0].lower(), initial)
                elif word[0] in "bB":
                    parts = word[1:].split()
                    if len(parts) != 2:
                        raise Failure(f"{trace_path}: unread value line '{line.strip()}'")
                    set_value(parts[1], parts[0].lower(), initial)
                elif word[0] in "rRs":
                    continue
                else:
                    raise Failure(f"{trace_path}: unread text '{word}'")
        close_step()
    if not state["opened"]:
        raise Failure(f"{trace_path}: the window marker never opens")
    if not state["closed"]:
        raise Failure(f"{trace_path}: the trace ends inside the window (truncated run or trace)")
    for domain in domains:
        if any(bank.domain == domain for bank in banks.values()) and cycles[domain] == 0:
            raise Failure(f"{trace_path}: no {domain} cycle inside the window")
    return cycles


# RTL VERSION
def rtl_commit(paths):
    folders = {os.path.dirname(os.path.abspath(path)) for path in paths}
    roots = set()
    for folder in folders:
        result = subprocess.run(["git", "-C", folder, "rev-parse", "--show-toplevel"], capture_output=True, text=True)
        if result.returncode != 0:
            return "uncommitted"
        roots.add(result.stdout.strip())
    if len(roots) != 1:
        return "uncommitted"
    root = roots.pop()
    status = subprocess.run(["git", "-C", root, "status", "--porcelain", "--"] + [os.path.abspath(path) for path in paths],
                            capture_output=True, text=True)
    if status.returncode != 0 or status.stdout.strip():
        return "uncommitted"
    head = subprocess.run(["git", "-C", root, "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    return head.stdout.strip() if head.returncode == 0 else "uncommitted"


# REPORT
def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def write_report(arguments, banks, cycles, commit):
    domains = arguments.clocks
    counted = ", ".join(f"{cycles[domain]} {domain}" for domain in domains)
    lines = [f"{arguments.top} register activity: run {arguments.run}, {counted} cycles counted, RTL {commit}"]
    rows = []
    for bank in sorted(banks.values(), key=lambda item: natural(item.name)):
        if bank.bits < LISTED_BITS and not arguments.all:
            continue
        total = cycles[bank.domain]
        runs = 100.0 * bank.clock_runs / total
        loads = 100.0 * bank.loads / total
        mark = "candidate" if runs - loads > CANDIDATE_POINTS else ""
        if bank.bits < LISTED_BITS:
            mark = (mark + " small").strip()
        gate = ",".join(bank.gates) if bank.gates else "-"
        rows.append((bank.name, str(bank.bits), bank.clock_name, bank.domain, gate, f"{runs:.1f}", f"{loads:.1f}", mark))
    if not rows:
        raise Failure(f"no bank of {LISTED_BITS} bits or more")
    heads = ("bank", "bits", "clock", "domain", "clock gates", "clock runs %", "loads %", "")
    widths = [max(len(row[index]) for row in rows + [heads]) for index in range(len(heads))]
    right = {1, 5, 6}

    def cells(row):
        return "  ".join(text.rjust(widths[index]) if index in right else text.ljust(widths[index])
                         for index, text in enumerate(row)).rstrip()

    lines.append("")
    lines.append(cells(heads))
    lines.append(cells(tuple("-" * width for width in widths)))
    lines.extend(cells(row) for row in rows)
    small = sum(1 for bank in banks.values() if bank.bits < LISTED_BITS)
    candidates = sum(1 for row in rows if row[-1].startswith("candidate"))
    lines.append("")
    lines.append(f"{len(rows)} banks listed, {candidates} candidates for a clock gate (clock runs more than "
                 f"{CANDIDATE_POINTS:g} points above loads)" + ("" if arguments.all else f", {small} banks under {LISTED_BITS} bits not listed"))
    lines.append("Percentages are of the cycles of the bank's domain clock. A load is a cycle in which the bank's value "
                 "changes, so it is a lower bound on the cycles in which it is enabled.")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(text)
    print(text, end="")


# DUMP MODULE
def write_dump_module(arguments, scopes):
    wanted = traced_scopes(scopes)
    lines = [
        f"// Value trace of the registers of {arguments.top} inside the bench's window, written by scripts/register_activity.py.",
        f"module {DUMP_MODULE};",
        "",
        "    logic window = 1'b0;",
        "",
        "    initial begin",
        f"        wait ({arguments.window});",
        "        window = 1'b1;",
        f'        $dumpfile("{DUMP_FILE}");',
        f"        $dumpvars(1, {DUMP_MODULE});",
    ]
    for name in sorted(wanted, key=natural):
        lines.append(f"        $dumpvars(1, {'.'.join([arguments.instance] + ([name] if name else []))});")
    lines += [
        f"        wait (!({arguments.window}));",
        "        window = 1'b0;",
        "        $dumpflush;",
        "    end",
        "",
        "endmodule",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.output}: {len(wanted)} scopes of {arguments.instance} traced while {arguments.window} is set")


def report(arguments, scopes):
    if not os.path.isfile(arguments.trace):
        raise Failure(f"no trace at {arguments.trace}")
    with open(arguments.trace) as handle:
        trace = read_trace_header(handle, arguments.trace)
    wanted = traced_scopes(scopes)
    known = {".".join([arguments.instance] + scope.path) for scope in scopes}
    for name in wanted:
        full = ".".join([arguments.instance] + ([name] if name else []))
        if full not in trace.scopes:
            raise Failure(f"{arguments.trace}: scope {full} is not in the trace")
    for name in trace.scopes:
        if name.startswith(arguments.instance + ".") and name not in known:
            raise Failure(f"{arguments.trace}: scope {name} of the trace is not in the RTL hierarchy")
    banks = find_banks(scopes, trace, arguments.instance, arguments.clocks)
    cycles = count_activity(arguments.trace, trace, banks, arguments.instance, arguments.clocks)
    write_report(arguments, banks, cycles, rtl_commit(arguments.rtl))


def main():
    parser = argparse.ArgumentParser(description="Load and clock activity of the register banks of a level")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True, help="the design's instance in the bench, as bench.dut")
    parser.add_argument("--leaves", default="", help="modules that are not traced (hardened blocks, macros), by commas")
    parser.add_argument("--clocks", required=True, help="the top's clock ports, by commas")
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump", help="write the module that traces the registers")
    dump.add_argument("--window", required=True, help="bench signal that is set while the window lasts")
    dump.add_argument("--output", required=True)
    table = commands.add_parser("report", help="read the trace and write the table")
    table.add_argument("--trace", required=True)
    table.add_argument("--run", required=True, help="the bench run, as its plusargs")
    table.add_argument("--report")
    table.add_argument("--all", action="store_true", help="list banks under 32 bits too")
    arguments = parser.parse_args()
    arguments.clocks = [name for name in arguments.clocks.split(",") if name]
    arguments.leaves = [name for name in arguments.leaves.split(",") if name]
    try:
        modules, constants = read_sources(arguments.rtl)
        scopes = elaborate(modules, constants, arguments.top, set(arguments.leaves))
        if arguments.command == "dump":
            write_dump_module(arguments, scopes)
        else:
            report(arguments, scopes)
    except Failure as error:
        print(f"FAIL register activity: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
