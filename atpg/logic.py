import re

SYMBOL = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()])")


def parse_function(text):
    text = text.strip().strip('"')
    symbols = []
    position = 0
    while position < len(text):
        match = SYMBOL.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"bad Liberty function {text!r} at {position}")
        symbols.append(match.group(1))
        position = match.end()
    parser = FunctionParser(symbols, text)
    tree = parser.disjunction()
    if parser.position != len(symbols):
        raise ValueError(f"bad Liberty function {text!r}")
    return tree


class FunctionParser:
    def __init__(self, symbols, text):
        self.symbols = symbols
        self.text = text
        self.position = 0

    def peek(self):
        return self.symbols[self.position] if self.position < len(self.symbols) else None

    def take(self):
        symbol = self.peek()
        self.position += 1
        return symbol

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction(self):
        factors = [self.exclusive()]
        while True:
            symbol = self.peek()
            if symbol in ("*", "&"):
                self.take()
            elif symbol is None or symbol in ("+", "|", ")", "^"):
                break
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary(self):
        symbol = self.take()
        if symbol == "!":
            tree = ("not", self.unary())
        elif symbol == "(":
            tree = self.disjunction()
            if self.take() != ")":
                raise ValueError(f"unbalanced parentheses in {self.text!r}")
        elif symbol in ("0", "1"):
            tree = ("const", int(symbol))
        elif symbol is None or not re.match(r"[A-Za-z_]", symbol):
            raise ValueError(f"bad Liberty function {self.text!r}")
        else:
            tree = ("var", symbol)
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree


def variables(tree, found=None):
    found = [] if found is None else found
    kind = tree[0]
    if kind == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif kind == "not":
        variables(tree[1], found)
    elif kind in ("and", "or", "xor"):
        for item in tree[1]:
            variables(item, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    items = [evaluate(item, values) for item in tree[1]]
    if kind == "and":
        return int(all(items))
    if kind == "or":
        return int(any(items))
    result = 0
    for item in items:
        result ^= item
    return result


def substitute(tree, name, replacement):
    kind = tree[0]
    if kind == "var":
        return replacement if tree[1] == name else tree
    if kind == "not":
        return ("not", substitute(tree[1], name, replacement))
    if kind in ("and", "or", "xor"):
        return (kind, [substitute(item, name, replacement) for item in tree[1]])
    return tree
