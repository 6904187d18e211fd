import sys

from . import registers as reg
from .snc_model import ERROR, OKAY, SncModel

OPCODES = {
    "RD_SHARED": 0,
    "RD_CLEAN": 1,
    "RD_UNIQUE": 2,
    "CLEAN_UNIQUE": 3,
    "MAKE_UNIQUE": 4,
}

RESPONSES = {"OKAY": OKAY, "ERROR": ERROR}


class ScenarioError(Exception):
    pass


def number(text):
    return int(text, 0)


def parse_expect(words):
    expect = {}
    for word in words:
        if "=" in word:
            key, value = word.split("=", 1)
            expect[key] = value
        else:
            expect["value"] = word
    return expect


def compare(expect, actual, where):
    failures = []
    for key, text in expect.items():
        if key not in actual:
            raise ScenarioError(f"{where}: nothing called {key} to check")
        want = actual[key]
        if want is None or text == "none":
            got_ok = want is None and text == "none"
        elif isinstance(want, bool):
            got_ok = want == bool(number(text))
        elif isinstance(want, str):
            got_ok = want == text
        else:
            got_ok = want == number(text)
        if not got_ok:
            failures.append(f"{where}: {key} is {format_value(want)}, expected {text}")
    return failures


def format_value(value):
    if isinstance(value, bool) or value is None or isinstance(value, str):
        return str(value)
    return hex(value)


def response_name(response):
    return "OKAY" if response.resp == OKAY else "ERROR"


def run_line(model, words, where):
    if "->" in words:
        split = words.index("->")
        command, expect = words[:split], parse_expect(words[split + 1:])
    else:
        command, expect = words, {}
    verb, args = command[0], command[1:]

    if verb == "write":
        response = model.reg_write(reg.address_of(args[0]), number(args[1]))
        return compare(expect, {"value": response_name(response)}, where)

    if verb == "read":
        response = model.reg_read(reg.address_of(args[0]))
        if expect.get("value") in RESPONSES:
            return compare(expect, {"value": response_name(response)}, where)
        return compare(expect, {"value": response.rdata, "resp": response_name(response)}, where)

    if verb == "map":
        response = model.map_write(number(args[0]), number(args[1]))
        return compare(expect, {"value": response_name(response)}, where)

    if verb == "request":
        port, addr, core = number(args[0]), number(args[1]), number(args[2])
        opcode = OPCODES[args[3]] if args[3] in OPCODES else number(args[3])
        decision = model.request(port, addr, core, opcode)
        actual = {
            "slice": decision.slice,
            "chgrp": decision.chgrp,
            "snoop": decision.snoop,
            "home": decision.home,
            "update": decision.update,
            "written": decision.written,
            "diverted": decision.diverted,
            "hit": decision.hit,
            "displaced": None if decision.displaced is None else decision.displaced.addr,
        }
        return compare(expect, actual, where)

    if verb == "credit":
        model.credit_return(number(args[0]))
        return []

    if verb == "advance":
        model.advance(number(args[0]))
        return []

    if verb == "walk":
        walk = model.run_walk()
        recalls = [] if walk is None else walk.recalls
        return compare(expect, {"recalls": len(recalls)}, where)

    if verb == "pop":
        recall = model.recall_pop()
        if recall is None:
            actual = {"value": None, "addr": None, "owners": None, "cause": None}
        else:
            actual = {"value": recall.addr, "addr": recall.addr, "owners": recall.owners,
                      "cause": recall.cause}
        return compare(expect, actual, where)

    if verb == "diag_write":
        flip = number(args[3]) if len(args) > 3 else 0
        response = model.diag_write(number(args[0]), number(args[1]), number(args[2]), flip)
        return compare(expect, {"value": response_name(response)}, where)

    if verb == "diag_read":
        response, word = model.diag_read(number(args[0]), number(args[1]))
        return compare(expect, {"value": word, "resp": response_name(response)}, where)

    if verb == "reset":
        if args[0] == "clk":
            model.reset_clk()
        elif args[0] == "hclk":
            model.reset_hclk()
        else:
            raise ScenarioError(f"{where}: no reset called {args[0]}")
        return []

    raise ScenarioError(f"{where}: unknown command {verb}")


def run_file(path):
    """Run one scenario file on a fresh model and return its failures."""
    model = None
    failures = []
    with open(path) as handle:
        for number_of_line, text in enumerate(handle, start=1):
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number_of_line}"
            if words[0] == "banks":
                if model is not None:
                    raise ScenarioError(f"{where}: banks must come first")
                model = SncModel(banks=number(words[1]))
                continue
            if model is None:
                model = SncModel()
            failures.extend(run_line(model, words, where))
    return failures


def main(paths):
    failed = 0
    for path in paths:
        failures = run_file(path)
        for failure in failures:
            print(failure)
        failed += bool(failures)
    print(f"{len(paths) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
