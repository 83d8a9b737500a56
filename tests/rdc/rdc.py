import collections
import json
import sys

TOP = "xpic"
SYNCHRONIZER = "u_regs.u_core_alive_sync."
RESET_PORT = "rst_n"
BUS_CLOCK = "aclk"
ALLOWED_RESETS = {"u_regs.request"}
CLOCK_GATE = "sg13g2_slgcp_1"
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
PIN_WORDS = {"C": "gated clock", "D": "data", "E": "enable", "R": "reset", "S": "set", "L": "load", "AD": "load data"}


class Unjudged(Exception):
    pass


def pin_roles(kind):
    if kind.startswith("$_SDFF"):
        return {"C": "clock", "D": "data", "E": "data", "R": "data"}
    if kind.startswith(("$_DFF_", "$_DFFE_", "$_DFFSR_", "$_DFFSRE_")):
        return {"C": "clock", "D": "data", "E": "data", "R": "async", "S": "async"}
    if kind.startswith(("$_ALDFF_", "$_ALDFFE_")):
        return {"C": "clock", "D": "data", "E": "data", "L": "async", "AD": "async"}
    if kind.startswith("$_") and ("LATCH" in kind or kind.startswith("$_SR_") or kind == "$_FF_"):
        raise Unjudged(f"state element {kind} that the check does not know")
    return None


class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"][TOP]
        self.cells = module["cells"]
        self.ports = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                self.ports[bit] = name
        for name in ("test_mode", "scan_en"):
            if name in module["ports"]:
                raise Unjudged(f"{name} is still a port, so the functional mode is not held")

        self.register_names = collections.defaultdict(list)
        self.other_names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                if net["attributes"].get("register"):
                    self.register_names[bit].append((name, index))
                else:
                    self.other_names[bit].append((name, index))

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell_name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (cell_name, pin)
                    else:
                        self.loads[bit].append((cell_name, pin))

    def bit(self, cell_name, pin):
        return self.cells[cell_name]["connections"][pin][0]

    def register_of(self, cell_name):
        q = self.bit(cell_name, "Q")
        names = self.register_names.get(q) or self.other_names.get(q)
        if not names:
            return (cell_name, 0)
        return max(names, key=lambda item: (item[0].count("."), item[0]))

    def clock_of(self, bit):
        inverted = False
        while True:
            if isinstance(bit, str):
                return f"constant {bit}"
            if bit in self.ports:
                return ("~" if inverted else "") + self.ports[bit]
            if bit not in self.driver:
                return "undriven"
            cell_name, _ = self.driver[bit]
            kind = self.cells[cell_name]["type"]
            if kind == CLOCK_GATE:
                bit = self.bit(cell_name, "CLK")
            elif kind in ("$_BUF_", "$_NOT_"):
                inverted ^= kind == "$_NOT_"
                bit = self.bit(cell_name, "A")
            else:
                return f"logic at {cell_name}"

    def reaches_back(self, bit, port):
        todo = [bit]
        seen = set()
        while todo:
            bit = todo.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            if self.ports.get(bit) == port:
                return True
            if bit not in self.driver:
                continue
            cell_name, _ = self.driver[bit]
            cell = self.cells[cell_name]
            if not cell["type"].startswith("$_") or pin_roles(cell["type"]) is not None:
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    todo.extend(bits)
        return False


# every aclk flop that rst_n clears counts, not only the synchronizer's,
# because each of them changes at once when rst_n asserts
def find_sources(netlist):
    sources = {}
    for cell_name, cell in netlist.cells.items():
        roles = pin_roles(cell["type"])
        if roles is None or netlist.clock_of(netlist.bit(cell_name, "C")) != BUS_CLOCK:
            continue
        register, index = netlist.register_of(cell_name)
        for pin, role in roles.items():
            if role == "async" and pin in cell["connections"] and netlist.reaches_back(netlist.bit(cell_name, pin), RESET_PORT):
                sources[cell_name] = (register, index)
    return sources


def follow(netlist, sources):
    reached = []
    todo = [netlist.bit(cell_name, "Q") for cell_name in sources]
    seen = set()
    while todo:
        bit = todo.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for cell_name, pin in netlist.loads[bit]:
            cell = netlist.cells[cell_name]
            kind = cell["type"]
            roles = pin_roles(kind)
            if roles is not None:
                reached.append((cell_name, pin, roles[pin]))
            elif kind == MACRO:
                reached.append((cell_name, pin, "data"))
            elif kind == CLOCK_GATE:
                todo.extend(cell["connections"]["GCLK"])
            elif kind.startswith("$_"):
                for out_pin, bits in cell["connections"].items():
                    if cell["port_directions"][out_pin] == "output":
                        todo.extend(b for b in bits if not isinstance(b, str))
            else:
                raise Unjudged(f"{cell_name} is a {kind}, which the check does not know")
    return reached


def main():
    netlist = Netlist(sys.argv[1])
    sources = find_sources(netlist)

    print(f"{BUS_CLOCK} flops that {RESET_PORT} clears asynchronously: {len(sources)}")
    for cell_name, (register, index) in sorted(sources.items(), key=lambda item: item[1]):
        print(f"  {register:44s} {BUS_CLOCK}")
    if not any(register.startswith(SYNCHRONIZER) for register, index in sources.values()):
        raise Unjudged(f"no flop inside {SYNCHRONIZER.rstrip('.')} has an asynchronous reset from {RESET_PORT}")

    # an aclk flop whose D pin is one of these flops' output itself, with no
    # logic between and no other pin reached, counts as one more stage. It
    # takes a single value at each edge, and no cone of logic can split that
    # value between registers.
    source_bits = {netlist.bit(cell_name, "Q") for cell_name in sources}
    reached = collections.defaultdict(set)
    for cell_name, pin, role in follow(netlist, sources):
        reached[cell_name].add((pin, role))

    # group the reached pins by register, a macro by its port
    next_state = collections.defaultdict(lambda: {"bits": set(), "pins": set(), "clock": set()})
    resets = collections.defaultdict(lambda: {"bits": set(), "pins": set(), "clock": set()})
    copies = collections.defaultdict(lambda: {"bits": set(), "pins": set(), "clock": set()})
    for cell_name, pins in reached.items():
        cell = netlist.cells[cell_name]
        if cell["type"] == MACRO:
            for pin, role in pins:
                side = pin.split("_")[0]
                entry = next_state[f"{cell_name} port {side}"]
                entry["bits"].add(pin)
                entry["pins"].add("macro input")
                entry["clock"].add(netlist.clock_of(netlist.bit(cell_name, f"{side}_CLK")))
            continue
        register, index = netlist.register_of(cell_name)
        clock = netlist.clock_of(netlist.bit(cell_name, "C"))
        copy = (
            {pin for pin, role in pins} == {"D"}
            and netlist.bit(cell_name, "D") in source_bits
            and clock == BUS_CLOCK
        )
        for pin, role in pins:
            if role != "async" and register.startswith(SYNCHRONIZER):
                continue
            if role == "async":
                entry = resets[register]
            elif copy:
                entry = copies[register]
            else:
                entry = next_state[register]
            entry["bits"].add(index)
            word = PIN_WORDS[pin]
            if pin == "R" and cell["type"].startswith("$_SDFF"):
                word = "sync reset"
            entry["pins"].add(word)
            entry["clock"].add(clock)

    widths = collections.Counter()
    for cell_name, cell in netlist.cells.items():
        if pin_roles(cell["type"]) is not None:
            widths[netlist.register_of(cell_name)[0]] += 1

    def table(title, entries):
        print(f"{title}: {len(entries)}")
        for register in sorted(entries):
            entry = entries[register]
            count = f"{len(entry['bits'])} of {widths.get(register, len(entry['bits']))}"
            print(f"  {register:44s} {count:9s} {', '.join(sorted(entry['clock'])):6s} {', '.join(sorted(entry['pins']))}")

    table("plain copies of them on their clock", copies)
    table("registers whose next state depends on them", next_state)
    table("registers whose asynchronous reset depends on them", resets)

    faults = []
    if len(next_state) == 1:
        faults.append("1 register takes the core reset's asynchronous assertion as data")
    elif next_state:
        faults.append(f"{len(next_state)} registers take the core reset's asynchronous assertion as data")
    extra = sorted(set(resets) - ALLOWED_RESETS)
    if extra:
        faults.append(f"asynchronous reset of {', '.join(extra)} besides the request flag")
    # the request flag must be found, which also shows that the search reaches registers
    missing = sorted(ALLOWED_RESETS - set(resets))
    if missing:
        faults.append(f"{', '.join(missing)} not found among the asynchronous resets")
    for fault in faults:
        print(f"FAIL  rdc: {fault}")
    print("verdict:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unjudged as error:
        print(f"cannot judge: {error}")
        print("verdict: BROKEN")
        sys.exit(2)
