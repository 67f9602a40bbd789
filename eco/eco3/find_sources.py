import argparse
import random
import re

WIDTH = 4096
MASK = (1 << WIDTH) - 1
OUTPUT_PINS = {"X", "Y", "Q", "L_HI", "L_LO", "GCLK"}


def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for cell in re.finditer(r'\n  cell \("?(\w+)"?\)', text):
        end = text.find("\n  cell (", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r'pin \("?(\w+)"?\)\s*\{', body):
            function = re.search(r'(?<![\w])function\s*:\s*"([^"]*)"', body[pin.end():pin.end() + 600])
            if function:
                pins[pin.group(1)] = function.group(1)
        # A function of internal states (a latch, a flop, a clock gate) leaves the cell sequential.
        names = set(re.findall(r'pin \("?(\w+)"?\)', body))
        if all(set(re.findall(r"[A-Za-z_]\w*", function)) <= names for function in pins.values()):
            functions[cell.group(1)] = pins
    return functions


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for cell in re.finditer(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", text, re.S | re.M):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((\\\S+ |[^()\s]+)\)", cell.group(3)):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[cell.group(2).strip()] = (cell.group(1), pins)
    return cells


def python_function(function):
    function = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z]\w*)\b", r'inputs["\1"]', function)


# Every register output, memory output and port is a random word, and every other net is evaluated from them in
# topological order.
def simulate(cells, functions, generator, presets):
    values = {"1'b0": 0, "1'b1": MASK}
    gates = []
    driven = {}
    for master, pins in cells.values():
        outputs = [pin for pin in pins if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT"))]
        table = functions.get(master, {})
        if outputs and all(pin in table for pin in outputs):
            for pin in outputs:
                driven[pins[pin]] = len(gates)
            gates.append((master, pins, outputs))
        else:
            for pin in outputs:
                values[pins[pin]] = generator.getrandbits(WIDTH)
    values.update(presets)
    users = [[] for _ in gates]
    waiting = []
    for index, (master, pins, outputs) in enumerate(gates):
        sources = {driven[net] for pin, net in pins.items() if pin not in outputs and net in driven}
        waiting.append(len(sources))
        for source in sources:
            users[source].append(index)
    ready = [index for index, count in enumerate(waiting) if count == 0]
    code = {}
    done = 0
    while ready:
        index = ready.pop()
        master, pins, outputs = gates[index]
        inputs = {}
        for pin, net in pins.items():
            if pin in outputs:
                continue
            if net not in values:
                values[net] = generator.getrandbits(WIDTH)
            inputs[pin] = values[net]
        for pin in outputs:
            key = (master, pin)
            if key not in code:
                code[key] = compile(python_function(functions[master][pin]), master, "eval")
            values[pins[pin]] = eval(code[key], {}, {"inputs": inputs}) & MASK
        done += 1
        for user in users[index]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if done != len(gates):
        raise SystemExit(f"find_sources: {len(gates) - done} gates lie on a loop")
    return values


# The register address is drawn from the two addresses that the change decodes and their neighbours one bit
# away, so that a decode is told apart from a coarser one.
def presets(generator):
    choices = [0x000, 0x020]
    choices += [0x000 ^ (1 << bit) for bit in range(12)] + [0x020 ^ (1 << bit) for bit in range(12)]
    addresses = [generator.choice(choices) for _ in range(WIDTH)]
    words = {}
    for bit in range(12):
        word = 0
        for sample, address in enumerate(addresses):
            word |= ((address >> bit) & 1) << sample
        words[f"\\u_regif.core_addr[{bit}]"] = word
    return words


# TARGETS
# Each source of the change as a function of the released registers, as the RTL writes it.
def targets(values):
    def bit(name):
        return values["\\" + name]

    def word(name, width):
        return [bit(f"{name}[{index}]") for index in range(width)]

    def equals(bits, constant):
        result = MASK
        for index, value in enumerate(bits):
            result &= value if (constant >> index) & 1 else ~value & MASK
        return result

    def saturated(lane):
        power = word("u_envelope.power", 48)[24 * lane:24 * lane + 24]
        shift = word("u_envelope.shift_amount", 4)
        result = 0
        for amount in range(16):
            select = equals(shift, amount)
            for position in range(16, 24):
                if position + amount < 24:
                    result |= select & power[position + amount]
        return result

    address = word("u_regif.core_addr", 12)
    config_write = bit("u_regif.decode") & bit("u_regif.core_we") & equals(address[6:], 0)
    return {
        "saturated_0": saturated(0),
        "saturated_1": saturated(1),
        "power_valid": bit("u_envelope.power_valid"),
        "read_status": equals(address, 0x020),
        "read_id": equals(address, 0x000),
        "config_write": config_write,
        "write_status": config_write & equals(address[:6], 0x20),
        "write_data_5": bit("u_regif.core_wdata[5]"),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    cells = read_netlist(arguments.netlist)
    generator = random.Random(arguments.seed)
    values = simulate(cells, read_functions(arguments.liberty), generator, presets(generator))
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = f"{master} {name}/{pin}"
            else:
                loads[net] = loads.get(net, 0) + 1
    for target, wanted in targets(values).items():
        if wanted in (0, MASK):
            raise SystemExit(f"find_sources: {target} is constant under the stimulus")
        found = 0
        for net, value in values.items():
            polarity = "true" if value == wanted else "complement" if value == ~wanted & MASK else None
            if polarity:
                print(f"{target} {net} {polarity} {drivers.get(net, 'port')} fanout {loads.get(net, 0)}")
                found += 1
        if found == 0:
            print(f"{target} none")


if __name__ == "__main__":
    main()
