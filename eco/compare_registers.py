"""Registers whose next state differs between two synthesized netlists.

python3 eco/compare_registers.py BEFORE.v AFTER.v OUT.txt

Both netlists are cut at their flops, macros, pads and clock gates. Every
cut output and input port gets the same random words in both, named by
instance and pin, and every flop input, macro and pad input and output port
is compared. A register is changed when one of its inputs differs in any of
the 4,096 patterns; this is a signature comparison, not a proof, and the
sign-off equivalence check proves the patched netlist afterwards.
"""
import os
import random
import re
import sys

PATTERN_BITS = 4096
MASK = (1 << PATTERN_BITS) - 1
LIBERTY = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")


def read_functions(path):
    """Output pin functions of the standard cells, and the flops' pins."""
    text = open(path).read()
    functions = {}
    flops = set()
    flop_outputs = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            next_open = text.find("{", index)
            next_close = text.find("}", index)
            if next_open != -1 and next_open < next_close:
                depth += 1
                index = next_open + 1
            else:
                depth -= 1
                index = next_close + 1
        body = text[start:index]
        if re.search(r"\bff\s*\(", body):
            flops.add(name)
        outputs = {}
        inputs = set()
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if function and re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                outputs[pin.group(1)] = function.group(1)
            elif re.search(r"direction\s*:\s*\"?input", pin.group(2)):
                inputs.add(pin.group(1))
        # A cell whose outputs follow its inputs alone is logic; flops,
        # latches and clock gates name internal states
        combinational = all(set(re.findall(r"[A-Za-z_]\w*", f)) <= inputs for f in outputs.values())
        functions[name] = outputs if combinational else {}
        if name in flops:
            flop_outputs[name] = set(outputs)
    return functions, flop_outputs


def compile_function(expression):
    """A Liberty function as a Python function of a dict of pin words."""
    code = expression.replace("*", " & ").replace("+", " | ")
    code = code.replace("!", " ~")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"p['{m.group(1)}']", code)
    code = re.sub(r"\b1\b", "MASK", code)
    return eval(f"lambda p: ({code}) & MASK", {"MASK": MASK})


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)(\s*\[\s*(\d+)\s*\])?|(\d+)'([hbd])([0-9a-fA-F]+)")


def signal_bits(expression):
    """Net names of a port connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    bits = []
    for part in parts:
        part = part.strip()
        match = TOKEN.fullmatch(part)
        if not match:
            raise ValueError(f"unread connection {part!r}")
        if match.group(1):
            bits.append(match.group(1))
        elif match.group(2):
            bits.append(match.group(2) + (f"[{match.group(4)}]" if match.group(3) else ""))
        else:
            width = int(match.group(5))
            value = int(match.group(7), 16 if match.group(6) == "h" else 2 if match.group(6) == "b" else 10)
            bits.extend(f"1'b{(value >> bit) & 1}" for bit in reversed(range(width)))
    return bits


def read_netlist(path):
    """Ports and cell instances of a flat netlist from Yosys."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = re.sub(r"\(\*.*?\*\)", "", module.group(3), flags=re.S)
    ports = {"input": [], "output": []}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports[direction].extend(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports[direction].append(name)
    assigns = [(signal_bits(left), signal_bits(right)) for left, right in re.findall(r"\bassign\s+(.*?)\s*=\s*(.*?);", body)]
    instances = []
    for master, name, pins in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        if master in ("wire", "input", "output", "assign", "reg"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            if expression.strip():
                connections[pin] = signal_bits(expression)
        instances.append((master, name.lstrip("\\").strip(), connections))
    return ports, assigns, instances


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def random_word(key):
    return random.Random(key).getrandbits(PATTERN_BITS)


def signatures(path, functions, flops):
    """Words at every compared input, by key, and the register of each flop."""
    ports, assigns, instances = read_netlist(path)
    print(f"{path}: {len(instances)} instances, {len(assigns)} assigns")
    drivers = {}
    values = {"1'b0": 0, "1'b1": MASK}
    for port in ports["input"]:
        values[port] = random_word("port " + port)
    sinks = {}
    registers = {}
    for master, name, connections in instances:
        outputs = functions.get(master)
        if master in flops:
            registers[name] = register_name(name)
            for pin, bits in connections.items():
                if pin in flops[master]:
                    values[bits[0]] = random_word(f"{name}/{pin}")
                else:
                    sinks[f"{name}/{pin}"] = bits[0]
        elif outputs:
            inputs = {pin: bits[0] for pin, bits in connections.items() if pin not in outputs}
            for pin, bits in connections.items():
                if pin in outputs:
                    drivers[bits[0]] = (compile_function(outputs[pin]), inputs)
        else:
            # Macros, pads, clock gates: outputs are cut, inputs compared.
            # Pins of a macro's Liberty view decide the direction; an
            # unknown cell's every pin counts as both.
            for pin, bits in connections.items():
                for index, bit in enumerate(reversed(bits)):
                    key = f"{name}/{pin}[{index}]"
                    if bit not in drivers and bit not in values:
                        drivers[bit] = ("cut", key)
                    sinks[key] = bit
    for left, right in assigns:
        for target, source in zip(left, right):
            drivers[target] = ("alias", source)
    for port in ports["output"]:
        sinks["port " + port] = port

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                values[current] = random_word("undriven " + current)
                stack.pop()
                continue
            if driver[0] == "cut":
                values[current] = random_word(driver[1])
                stack.pop()
                continue
            if driver[0] == "alias":
                if driver[1] in values:
                    values[current] = values[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            function, inputs = driver
            missing = [bit for bit in inputs.values() if bit not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = function({pin: values[bit] for pin, bit in inputs.items()})
            stack.pop()
        return values[net]

    words = {key: evaluate(net) for key, net in sinks.items()}
    return words, registers


def main():
    before, after, target = sys.argv[1:4]
    functions, flops = read_functions(LIBERTY)
    print(f"{len(functions)} cells read from the kit's Liberty, {len(flops)} of them flops")
    before_words, before_registers = signatures(before, functions, flops)
    after_words, after_registers = signatures(after, functions, flops)

    lines = []
    before_names = set(before_registers.values())
    after_names = set(after_registers.values())
    for name in sorted(after_names - before_names):
        lines.append(f"new {name}")
    for name in sorted(before_names - after_names):
        lines.append(f"removed {name}")
    changed = set()
    for key in sorted(set(before_words) & set(after_words)):
        if before_words[key] != after_words[key]:
            instance = key.rsplit("/", 1)[0]
            if instance in after_registers:
                changed.add(f"changed {after_registers[instance]}")
            else:
                changed.add(f"changed {key}")
    for key in sorted(set(before_words) ^ set(after_words)):
        instance = key.rsplit("/", 1)[0]
        if instance not in before_registers and instance not in after_registers:
            changed.add(f"unmatched {key}")
    lines.extend(sorted(changed))

    print(f"{len(before_names)} registers before, {len(after_names)} after, {PATTERN_BITS} random patterns")
    for line in lines:
        print(line)
    with open(target, "w") as out:
        out.write(f"# generated by eco/compare_registers.py from {os.path.basename(before)} and {os.path.basename(after)}\n")
        out.write("".join(line + "\n" for line in lines))
    print(f"COMPARE DONE: {len(lines)} differences")


if __name__ == "__main__":
    main()
