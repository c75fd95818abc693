# ============================================================================
# netlist.py  Flat gate-level netlist reader for the project checks
# ============================================================================

import os
import re
import sys

INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]*)\s*\)")
BUS      = re.compile(r"\.(\w+)\(\s*\{([^{}]*)\}\s*\)")
ANY_PIN  = re.compile(r"\.\w+\s*\(")
ASSIGN   = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT     = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
CHAIN_CLOCKS = ["core_clk"] * 4 + ["axi_clk"] + [f"lane_clk{lane}" for lane in range(4)]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def environment(variable):
    if variable not in os.environ:
        fail(f"{variable} is not set")
    return os.environ[variable]


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, top):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read the netlist: {error}")
        start = re.search(rf"^module\s+{top}\b", text, re.M)
        if not start:
            fail(f"{path} has no module {top}")
        end = text.find("endmodule", start.end())
        body = text[start.end():end]

        self.cells = {}
        self.sinks = {}
        self.driver = {}
        self.alias = {}
        self.ports = {}
        for direction, high, low, port in PORT.findall(body):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{port}[{bit}]"] = direction
            else:
                self.ports[port] = direction

        for target, source in ASSIGN.findall(body):
            self.alias[name(target)] = name(source)

        # Every statement must be a declaration, an assign or a cell
        declarations = ("input", "output", "inout", "wire", "assign")
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement or statement.split()[0] in declarations:
                continue
            match = INSTANCE.fullmatch(statement)
            if not match:
                fail(f"unparsed statement in {path}: {statement[:80]}")
            master, instance, pins = match.groups()
            connections = {pin: name(net) for pin, net in PIN.findall(pins)}
            buses = BUS.findall(pins)
            for pin, nets in buses:
                bits = [name(net) for net in nets.split(",")]
                for index, net in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = net
            if len(PIN.findall(pins)) + len(buses) != len(ANY_PIN.findall(pins)):
                fail(f"unparsed connection of {name(instance)} in {path}")
            instance = name(instance)
            self.cells[instance] = (master, connections)
            for pin, net in connections.items():
                if not net:
                    continue
                if pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO") or pin.split("[")[0].endswith("_DOUT"):
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks.setdefault(net, []).append((instance, pin))
        if not self.cells:
            fail(f"no cell instances parsed from {path}")

    def master(self, instance):
        return self.cells[instance][0]

    def pin(self, instance, pin):
        return self.cells[instance][1].get(pin, "")

    def is_buffer(self, instance):
        return self.master(instance).startswith(BUFFERS)

    def source(self, net):
        # The net behind any buffers and assign aliases
        for _ in range(64):
            net = self.alias.get(net, net)
            driver = self.driver.get(net)
            if driver is None or not self.is_buffer(driver[0]):
                return net, driver
            net = self.pin(driver[0], "A")
        fail(f"buffer chain too deep at {net}")

    def loads(self, net):
        # Loads of a net through buffers, with the ports that read it
        loads = []
        ports = [target for target, source in self.alias.items() if source == net]
        if self.ports.get(net) == "output":
            ports.append(net)
        for instance, pin in self.sinks.get(net, []):
            if self.is_buffer(instance) and pin == "A":
                more_loads, more_ports = self.loads(self.pin(instance, "X"))
                loads += more_loads
                ports += more_ports
            else:
                loads.append((instance, pin))
        return loads, ports

    def clock_of(self, instance):
        # Port and edge of a flop's clock, through buffers, inverters and gates
        net = self.pin(instance, "CLK")
        inverted = 0
        for _ in range(64):
            net = self.alias.get(net, net)
            if self.ports.get(net) == "input":
                return net, inverted % 2
            driver = self.driver.get(net)
            if driver is None:
                fail(f"clock net {net} of {instance} has no driver")
            master = self.master(driver[0])
            if master.startswith("sg13g2_inv_"):
                inverted += 1
                net = self.pin(driver[0], "A")
            elif master.startswith(BUFFERS):
                net = self.pin(driver[0], "A")
            elif "lgcp" in master:
                net = self.pin(driver[0], "CLK")
            else:
                fail(f"clock of {instance} passes through {master} {driver[0]}")
        fail(f"clock of {instance} is too deep to trace")

    def chains(self):
        # Flops of each chain from scan_in to scan_out, by SCD and Q
        scan_flops = {cell for cell, (master, _) in self.cells.items() if master.startswith("sg13g2_sdf")}
        position = {}
        chains = []
        for chain, expected_clock in enumerate(CHAIN_CLOCKS):
            net = f"scan_in[{chain}]"
            if self.ports.get(net) != "input":
                fail(f"the netlist has no port {net}")
            members = []
            while True:
                loads, ports = self.loads(net)
                flops = [cell for cell, pin in loads if pin == "SCD" and cell in scan_flops]
                if len(flops) > 1:
                    fail(f"chain {chain} forks at net {net}")
                if not flops:
                    break
                flop = flops[0]
                if flop in position:
                    fail(f"{flop} is in chains {position[flop][0]} and {chain}")
                clock, _ = self.clock_of(flop)
                if clock != expected_clock:
                    fail(f"{flop} in chain {chain} is clocked by {clock}, not {expected_clock}")
                members.append(flop)
                position[flop] = (chain, len(members))
                net = self.pin(flop, "Q")
            if f"scan_out[{chain}]" not in ports:
                fail(f"chain {chain} ends at net {net}, which does not reach scan_out[{chain}]")
            chains.append(members)
        missing = scan_flops - set(position)
        if missing:
            fail(f"{len(missing)} scan flops are in no chain, for example {sorted(missing)[0]}")
        return chains, position
