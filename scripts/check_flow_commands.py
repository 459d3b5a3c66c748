#!/usr/bin/env python3
"""usage: check_flow_commands.py --commands LIST [--defines SCRIPT]... [--allow NAME]... SCRIPT...

Names each command that the scripts call and that neither LIST nor a proc of the scripts defines,
and each option that a command of LIST does not take. Braced arguments count as scripts only where
Tcl runs them (if, for, foreach, while, proc, catch, switch, dict for and the like); elsewhere they
are data. A script that cannot be read fails, and so does an option given to a command whose
options LIST does not hold. Tcl's own commands keep their options unchecked.
"""
import argparse
import bisect
import os
import sys

SEPARATORS = " \t\v\f\r"
NAME_CHARS = set("abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789_")
ESCAPES = {"a": "\a", "b": "\b", "f": "\f", "n": "\n", "r": "\r", "t": "\t", "v": "\v"}


class ParseError(Exception):
    def __init__(self, message, offset):
        super().__init__(message)
        self.offset = offset


class Word:
    def __init__(self, kind, start, end, expand):
        self.kind = kind
        self.start = start
        self.end = end
        self.expand = expand
        self.text = ""
        self.literal = True
        self.only_substitutions = True
        self.scripts = []


class Command:
    def __init__(self, offset):
        self.offset = offset
        self.words = []


class Call:
    def __init__(self, name, offset, namespace, words):
        self.name = name
        self.offset = offset
        self.namespace = namespace
        self.words = words


class Entry:
    def __init__(self, source, keys, flags):
        self.source = source
        self.keys = keys
        self.flags = flags


class Script:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.lines = [index for index, char in enumerate(text) if char == "\n"]
        self.calls = []
        self.procs = []
        self.faults = []

    def line(self, offset):
        return bisect.bisect_left(self.lines, offset) + 1

    def read(self):
        try:
            commands, end = self.parse_script(0, len(self.text), False)
            self.visit(commands, "")
        except ParseError as error:
            self.faults.append((self.line(error.offset), str(error)))

    # words and commands

    def skip_space(self, pos, end):
        text = self.text
        while pos < end:
            if text[pos] in SEPARATORS:
                pos += 1
            elif text[pos] == "\\" and pos + 1 < end and text[pos + 1] == "\n":
                pos += 2
            else:
                break
        return pos

    def parse_script(self, pos, end, in_brackets):
        text = self.text
        start = pos
        commands = []
        while True:
            pos = self.skip_space(pos, end)
            if pos < end and text[pos] in "\n;":
                pos += 1
                continue
            if pos >= end:
                if in_brackets:
                    raise ParseError("missing close-bracket", start - 1)
                return commands, pos
            if in_brackets and text[pos] == "]":
                return commands, pos
            if text[pos] == "#":
                pos = self.skip_comment(pos, end)
                continue
            command, pos = self.parse_command(pos, end, in_brackets)
            commands.append(command)

    def skip_comment(self, pos, end):
        text = self.text
        while pos < end and text[pos] != "\n":
            pos += 2 if text[pos] == "\\" else 1
        return pos

    def parse_command(self, pos, end, in_brackets):
        text = self.text
        command = Command(pos)
        while True:
            pos = self.skip_space(pos, end)
            if pos >= end or text[pos] in "\n;" or (in_brackets and text[pos] == "]"):
                return command, pos
            word, pos = self.parse_word(pos, end, in_brackets)
            command.words.append(word)

    def word_ends(self, pos, end, in_brackets):
        text = self.text
        return (pos >= end or text[pos] in SEPARATORS or text[pos] in "\n;"
                or (in_brackets and text[pos] == "]")
                or (text[pos] == "\\" and pos + 1 < end and text[pos + 1] == "\n"))

    def parse_word(self, pos, end, in_brackets):
        text = self.text
        expand = False
        if text.startswith("{*}", pos) and not self.word_ends(pos + 3, end, in_brackets):
            expand = True
            pos += 3
        if text[pos] == "{":
            close = self.match_brace(pos, end)
            word = Word("brace", pos + 1, close, expand)
            word.text = text[pos + 1:close].replace("\\\n", " ")
            word.only_substitutions = False
            pos = close + 1
            if not self.word_ends(pos, end, in_brackets):
                raise ParseError("extra characters after close-brace", pos)
            return word, pos
        if text[pos] == '"':
            word = Word("quote", pos + 1, pos + 1, expand)
            pos = self.scan_substitutions(word, pos + 1, end, '"', in_brackets)
            if pos >= end:
                raise ParseError("missing close-quote", word.start - 1)
            word.end = pos
            pos += 1
            if not self.word_ends(pos, end, in_brackets):
                raise ParseError("extra characters after close-quote", pos)
            return word, pos
        word = Word("bare", pos, pos, expand)
        pos = self.scan_substitutions(word, pos, end, None, in_brackets)
        word.end = pos
        return word, pos

    def match_brace(self, pos, end):
        text = self.text
        depth = 0
        start = pos
        while pos < end:
            char = text[pos]
            if char == "\\":
                pos += 2
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    return pos
            pos += 1
        raise ParseError("missing close-brace", start)

    # a quoted or bare word up to its end
    def scan_substitutions(self, word, pos, end, quote, in_brackets):
        text = self.text
        while pos < end:
            char = text[pos]
            if quote is not None and char == quote:
                return pos
            if quote is None and self.word_ends(pos, end, in_brackets):
                return pos
            if char == "[":
                commands, close = self.parse_script(pos + 1, end, True)
                word.scripts.append(commands)
                word.literal = False
                pos = close + 1
            elif char == "$":
                after = self.scan_variable(word, pos, end)
                if after == pos + 1:
                    word.text += "$"
                    word.only_substitutions = False
                else:
                    word.literal = False
                pos = after
            elif char == "\\":
                if pos + 1 >= end:
                    word.text += "\\"
                    pos += 1
                    continue
                following = text[pos + 1]
                if following == "\n":
                    pos = self.skip_space(pos + 2, end)
                    word.text += " "
                else:
                    word.text += ESCAPES.get(following, following)
                    pos += 2
                word.only_substitutions = False
            else:
                word.text += char
                word.only_substitutions = False
                pos += 1
        return pos

    # the offset after a variable reference, or after a $ that stands for itself
    def scan_variable(self, word, pos, end):
        text = self.text
        start = pos + 1
        if start < end and text[start] == "{":
            close = text.find("}", start, end)
            if close < 0:
                raise ParseError("missing close-brace for variable name", pos)
            return close + 1
        name_end = start
        while name_end < end:
            if text[name_end] in NAME_CHARS:
                name_end += 1
            elif text.startswith("::", name_end):
                name_end += 2
                while name_end < end and text[name_end] == ":":
                    name_end += 1
            else:
                break
        if name_end < end and text[name_end] == "(":
            index = Word("bare", name_end + 1, name_end + 1, False)
            close = self.scan_substitutions(index, name_end + 1, end, ")", False)
            if close >= end:
                raise ParseError("missing ) of array index", name_end)
            word.scripts.extend(index.scripts)
            return close + 1
        if name_end == start:
            return pos + 1
        return name_end

    # command substitutions of an expression, whose braces hold plain strings
    def scan_expression(self, start, end):
        text = self.text
        found = []
        pos = start
        holder = Word("bare", start, start, False)
        while pos < end:
            char = text[pos]
            if char == "[":
                commands, close = self.parse_script(pos + 1, end, True)
                found.append(commands)
                pos = close + 1
            elif char == "$":
                pos = self.scan_variable(holder, pos, end)
            elif char == "\\":
                pos += 2
            elif char == "{":
                pos = self.match_brace(pos, end) + 1
            elif char == '"':
                quoted = Word("quote", pos + 1, pos + 1, False)
                close = self.scan_substitutions(quoted, pos + 1, end, '"', False)
                if close >= end:
                    raise ParseError("missing close-quote in expression", pos)
                found.extend(quoted.scripts)
                pos = close + 1
            else:
                pos += 1
        found.extend(holder.scripts)
        return found

    def parse_list(self, start, end):
        text = self.text
        elements = []
        pos = start
        while True:
            while pos < end and (text[pos] in SEPARATORS or text[pos] == "\n"):
                pos += 1
            if pos >= end:
                return elements
            if text[pos] == "{":
                close = self.match_brace(pos, end)
                word = Word("brace", pos + 1, close, False)
                word.text = text[pos + 1:close]
                pos = close + 1
            elif text[pos] == '"':
                close = text.find('"', pos + 1, end)
                while close > 0 and text[close - 1] == "\\":
                    close = text.find('"', close + 1, end)
                if close < 0:
                    raise ParseError("missing close-quote in list", pos)
                word = Word("quote", pos + 1, close, False)
                word.text = text[pos + 1:close]
                pos = close + 1
            else:
                stop = pos
                while stop < end and text[stop] not in SEPARATORS and text[stop] != "\n":
                    stop += 2 if text[stop] == "\\" else 1
                word = Word("bare", pos, stop, False)
                word.text = text[pos:stop]
                pos = stop
            if pos < end and text[pos] not in SEPARATORS and text[pos] != "\n":
                raise ParseError("list element followed by other characters", pos)
            word.only_substitutions = False
            elements.append(word)

    # command words

    def visit(self, commands, namespace):
        for command in commands:
            for word in command.words:
                for script in word.scripts:
                    self.visit(script, namespace)
            first = command.words[0]
            if first.expand:
                raise ParseError("the command word is expanded with {*}", command.offset)
            if not first.literal:
                # an object's method, such as [$inst getMaster] or $iterm connect $net
                if first.kind == "bare" and first.only_substitutions:
                    continue
                raise ParseError("the command name is computed", command.offset)
            name = first.text
            self.calls.append(Call(name, command.offset, namespace, command.words[1:]))
            handler = BODY_HANDLERS.get(name.lstrip(":"))
            if handler is not None:
                handler(self, command, command.words[1:], namespace)

    def body(self, word, namespace, what):
        if word.expand or not word.literal:
            raise ParseError(f"the {what} is not a literal script", word.start)
        if word.kind == "quote" and word.text != self.text[word.start:word.end]:
            raise ParseError(f"the {what} is a quoted string with escapes", word.start)
        commands, end = self.parse_script(word.start, word.end, False)
        self.visit(commands, namespace)

    def expression(self, word, namespace):
        if word.kind == "brace":
            for script in self.scan_expression(word.start, word.end):
                self.visit(script, namespace)

    def fail(self, command, message):
        raise ParseError(f"{command.words[0].text}: {message}", command.offset)


def handle_if(script, command, args, namespace):
    index = 0
    while True:
        if index >= len(args):
            script.fail(command, "no condition")
        script.expression(args[index], namespace)
        index += 1
        if index < len(args) and args[index].text == "then" and args[index].literal:
            index += 1
        if index >= len(args):
            script.fail(command, "no body")
        script.body(args[index], namespace, "body of if")
        index += 1
        if index == len(args):
            return
        keyword = args[index].text if args[index].literal else ""
        if keyword == "elseif":
            index += 1
            continue
        if keyword == "else":
            index += 1
        if index != len(args) - 1:
            script.fail(command, "words after the else body")
        script.body(args[index], namespace, "else body")
        return


def handle_while(script, command, args, namespace):
    if len(args) != 2:
        script.fail(command, "takes a test and a body")
    script.expression(args[0], namespace)
    script.body(args[1], namespace, "body of while")


def handle_for(script, command, args, namespace):
    if len(args) != 4:
        script.fail(command, "takes start, test, next and body")
    script.body(args[0], namespace, "start of for")
    script.expression(args[1], namespace)
    script.body(args[2], namespace, "next of for")
    script.body(args[3], namespace, "body of for")


def handle_foreach(script, command, args, namespace):
    if len(args) < 3 or len(args) % 2 == 0:
        script.fail(command, "takes pairs of variables and lists, then a body")
    script.body(args[-1], namespace, "loop body")


def handle_proc(script, command, args, namespace):
    if len(args) != 3 or not args[0].literal:
        script.fail(command, "takes a literal name, arguments and a body")
    name = args[0].text
    if not name.startswith("::") and namespace:
        name = f"{namespace}::{name}"
    script.procs.append(name.lstrip(":"))
    script.body(args[2], namespace, "body of proc")


def handle_catch(script, command, args, namespace):
    if not 1 <= len(args) <= 3:
        script.fail(command, "takes a script and up to two variables")
    script.body(args[0], namespace, "script of catch")


def handle_try(script, command, args, namespace):
    if not args:
        script.fail(command, "no body")
    script.body(args[0], namespace, "body of try")
    index = 1
    while index < len(args):
        keyword = args[index].text
        size = {"on": 4, "trap": 4, "finally": 2}.get(keyword)
        if size is None or index + size > len(args):
            script.fail(command, f"cannot read the handler at '{keyword}'")
        script.body(args[index + size - 1], namespace, f"{keyword} handler")
        index += size


def handle_dict(script, command, args, namespace):
    if not args or not args[0].literal:
        return
    subcommand = args[0].text
    if subcommand in ("for", "map"):
        if len(args) != 4:
            script.fail(command, f"dict {subcommand} takes variables, a dictionary and a body")
        script.body(args[3], namespace, f"body of dict {subcommand}")
    elif subcommand in ("with", "update"):
        if len(args) < 3:
            script.fail(command, f"dict {subcommand} has no body")
        script.body(args[-1], namespace, f"body of dict {subcommand}")
    elif subcommand == "filter" and len(args) > 2 and args[2].text == "script":
        if len(args) != 5:
            script.fail(command, "dict filter script takes variables and a body")
        script.body(args[4], namespace, "body of dict filter")


def handle_switch(script, command, args, namespace):
    index = 0
    while index < len(args) and args[index].literal and args[index].text.startswith("-"):
        option = args[index].text
        index += 1
        if option == "--":
            break
        if option in ("-matchvar", "-indexvar"):
            index += 1
    index += 1
    rest = args[index:]
    if len(rest) == 1:
        if rest[0].kind != "brace":
            script.fail(command, "the patterns and bodies are not a literal list")
        rest = script.parse_list(rest[0].start, rest[0].end)
    if not rest or len(rest) % 2:
        script.fail(command, "patterns and bodies do not pair")
    for body in rest[1::2]:
        if body.text != "-":
            script.body(body, namespace, "body of switch")


def handle_single_script(position, what):
    def handler(script, command, args, namespace):
        if len(args) <= position:
            script.fail(command, f"no {what}")
        script.body(args[position], namespace, what)
    return handler


def handle_last_script(script, command, args, namespace):
    if not args:
        script.fail(command, "no script")
    if len(args) > 2:
        script.fail(command, "joins several words into a script")
    script.body(args[-1], namespace, "script")


def handle_namespace(script, command, args, namespace):
    if not args or not args[0].literal or args[0].text != "eval":
        return
    if len(args) != 3 or not args[1].literal:
        script.fail(command, "namespace eval takes a literal name and one script")
    inner = args[1].text
    if not inner.startswith("::") and namespace:
        inner = f"{namespace}::{inner}"
    script.body(args[2], inner.strip(":"), "script of namespace eval")


def handle_expr(script, command, args, namespace):
    for word in args:
        script.expression(word, namespace)


def handle_apply(script, command, args, namespace):
    if not args or args[0].kind != "brace":
        script.fail(command, "the lambda is not a literal list")
    parts = script.parse_list(args[0].start, args[0].end)
    if len(parts) not in (2, 3):
        script.fail(command, "the lambda takes arguments and a body")
    script.body(parts[1], namespace, "body of apply")


BODY_HANDLERS = {
    "if": handle_if,
    "while": handle_while,
    "for": handle_for,
    "foreach": handle_foreach,
    "lmap": handle_foreach,
    "proc": handle_proc,
    "catch": handle_catch,
    "try": handle_try,
    "dict": handle_dict,
    "switch": handle_switch,
    "time": handle_single_script(0, "script of time"),
    "timerate": handle_last_script,
    "eval": handle_last_script,
    "uplevel": handle_last_script,
    "namespace": handle_namespace,
    "expr": handle_expr,
    "apply": handle_apply,
    "with_output_to_variable": handle_single_script(1, "script of with_output_to_variable"),
}


# name, then tcl or unlisted, or code or usage with the options that take a value and the others
def read_command_list(path):
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith("# generated by"):
        raise SystemExit(f"check-flow-commands: FAIL, {path} does not start with its generated-by line")
    entries = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) == 2 and fields[1] in ("tcl", "unlisted"):
            entries[fields[0]] = Entry(fields[1], set(), set())
        elif len(fields) == 4 and fields[1] in ("code", "usage"):
            entries[fields[0]] = Entry(fields[1], set(fields[2].split()), set(fields[3].split()))
        else:
            raise SystemExit(f"check-flow-commands: FAIL, {path}:{number} cannot be read")
    listed = sum(entry.source in ("code", "usage") for entry in entries.values())
    if len(entries) < 100 or listed < 100:
        raise SystemExit(f"check-flow-commands: FAIL, {path} holds only {len(entries)} commands, "
                         f"{listed} of them with options")
    return entries


# as sta's parse_key_args reads an option: a dash, then a letter
def option_like(word):
    return word.literal and len(word.text) >= 2 and word.text[0] == "-" and word.text[1].isalpha()


def command_entry(call, entries, project):
    name = call.name.lstrip(":")
    if not call.name.startswith("::") and call.namespace:
        scoped = f"{call.namespace}::{name}"
        if scoped in project:
            return None
        if scoped in entries:
            return entries[scoped]
    if name in project:
        return None
    return entries.get(name)


# faults and words left unchecked among the arguments of one call
def check_options(script, call, entry):
    faults = []
    unchecked = []
    index = 0
    while index < len(call.words):
        word = call.words[index]
        index += 1
        line = script.line(word.start)
        if word.expand:
            unchecked.append(f"{script.path}:{line}: note: {call.name} takes an expanded word, "
                             "whose options are not checked")
        elif not option_like(word):
            continue
        elif entry.source == "unlisted":
            faults.append(f"{script.path}:{line}: the options of {call.name} are not listed "
                          f"({word.text})")
        elif word.text in entry.keys:
            if index < len(call.words) and not call.words[index].expand:
                index += 1
        elif word.text not in entry.flags:
            faults.append(f"{script.path}:{line}: {call.name} takes no option {word.text}")
    return faults, unchecked


def read_scripts(paths):
    scripts = []
    for path in paths:
        with open(path) as file:
            script = Script(path, file.read())
        script.read()
        scripts.append(script)
    return scripts


def known(call, defined):
    name = call.name
    if name.startswith("::"):
        return name.lstrip(":") in defined
    if call.namespace and f"{call.namespace}::{name}" in defined:
        return True
    return name in defined


def main():
    parser = argparse.ArgumentParser(description=" ".join(__doc__.split("\n\n")[1].split()))
    parser.add_argument("--commands", required=True, help="the generated list of OpenROAD's commands")
    parser.add_argument("--defines", action="append", default=[],
                        help="a script whose procs count as the project's (repeatable)")
    parser.add_argument("--allow", action="append", default=[],
                        help="a command that the constraints bring (repeatable)")
    parser.add_argument("scripts", nargs="+", help="the scripts to check")
    options = parser.parse_args()

    for path in [options.commands] + options.scripts + options.defines:
        if not os.path.isfile(path):
            print(f"check-flow-commands: FAIL, no {path}")
            return 1
    entries = read_command_list(options.commands)
    defined = set(entries) | set(options.allow)
    checked = read_scripts(options.scripts)
    extra = read_scripts([path for path in options.defines if path not in options.scripts])

    faults = 0
    project = set(options.allow)
    for script in checked + extra:
        for line, message in script.faults:
            print(f"{script.path}:{line}: cannot read: {message}")
            faults += 1
        project.update(script.procs)
    defined |= project
    unknown = 0
    calls = 0
    checked_options = 0
    refused = 0
    unchecked = 0
    for script in checked:
        for call in sorted(script.calls, key=lambda call: call.offset):
            calls += 1
            if not known(call, defined):
                print(f"{script.path}:{script.line(call.offset)}: unknown command {call.name}")
                unknown += 1
                continue
            entry = command_entry(call, entries, project)
            if entry is None or entry.source == "tcl":
                continue
            checked_options += sum(option_like(word) for word in call.words)
            messages, notes = check_options(script, call, entry)
            for message in messages + notes:
                print(message)
            refused += len(messages)
            unchecked += len(notes)
    summary = (f"{len(checked)} scripts, {calls} command words, {unknown} unknown, "
               f"{checked_options} option words, {refused} not taken, "
               f"{unchecked} expanded words unchecked, {faults} unreadable")
    if unknown or refused or faults:
        print(f"check-flow-commands: FAIL, {summary}")
        return 1
    print(f"check-flow-commands: pass, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
