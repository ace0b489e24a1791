import re
import sys

# The reference netlist of release 1.1 for equivalence: release 1.0's synthesized netlist, with the fan-in cone of
# every register and clock gate whose next state the change alters taken from the resynthesis of the patched RTL.
# The resynthesis restructures the filter's multipliers, which the sign-off equivalence cannot then decide, while
# the unchanged logic of this netlist has the structure of the released layout.

released_path, resynthesized_path, output_path = sys.argv[1:4]
liberty_paths = sys.argv[4:]

CHANGED = [
    re.compile(r"u_counters\.(sample|tile|req_stall|load_stall|result_stall)_count\[\d+\]\$_DFF_PN0_$"),
    re.compile(r"u_counters\.g_counter\[\d\]\.u_counter_gate\.u_cell$"),
    re.compile(r"u_regs\.counter_clear\[\d\]\$_DFF_PN0_$"),
    re.compile(r"u_counters\.clear_seen\$_DFF_PN0_$"),
]
DATA_PIN = {"sg13g2_slgcp_1": "GATE"}
SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dl[lh]|slgcp|lgcp)|RM_IHPSG13)")
ANONYMOUS = re.compile(r"^_\d+_$")


# LIBERTY
outputs = {}
for path in liberty_paths:
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            outputs.setdefault(cell, set())
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)


# NETLISTS
class Instance:
    def __init__(self, kind, name, attributes):
        self.kind = kind
        self.name = name
        self.attributes = attributes
        self.pins = []

    def plain(self):
        return self.name.lstrip("\\").rstrip()

    def nets(self, direction):
        for pin, net in self.pins:
            is_output = pin in outputs.get(self.kind, set())
            if (direction == "out") == is_output and not net.startswith("{"):
                yield pin, net


def read_netlist(path):
    lines = open(path).read().split("\n")
    header = []
    instances = []
    attributes = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^  (\w+) (\\\S+ |\S+) \($", line)
        if match and not line.startswith("  wire") and not line.startswith("  input"):
            instance = Instance(match.group(1), match.group(2), attributes)
            attributes = []
            index += 1
            while lines[index] != "  );":
                pin = re.match(r"^    \.(\w+)\((.*)\),?$", lines[index])
                if not pin:
                    sys.exit(f"{path}:{index + 1}: unread pin line")
                instance.pins.append((pin.group(1), pin.group(2).strip()))
                index += 1
            instances.append(instance)
        elif line.startswith("  (*") and lines[index + 1].startswith("  ") and not instances and \
                re.match(r"^  (wire|input|output|inout)\b", lines[index + 1]):
            header.append(line)
        elif line.startswith("  (*"):
            attributes.append(line)
        elif line == "endmodule":
            break
        elif not instances:
            header.extend(attributes)
            attributes = []
            header.append(line)
        index += 1
    return header, instances


def declared(header, kinds=("wire", "input", "output", "inout")):
    names = set()
    for line in header:
        match = re.match(r"^  (wire|input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+ |\S+);", line)
        if not match or match.group(1) not in kinds:
            continue
        name = match.group(5).strip()
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                names.add(f"{name}[{bit}]")
        else:
            names.add(name)
    return names


released_header, released = read_netlist(released_path)
patched_header, patched = read_netlist(resynthesized_path)
released_nets = declared(released_header)
released_by_name = {instance.plain(): instance for instance in released}


def key(net):
    return net.strip()


patched_driver = {}
for instance in patched:
    for pin, net in instance.nets("out"):
        patched_driver[key(net)] = (instance, pin)


# CONES
# A cone stops at ports, at register and macro outputs, and at named nets that release 1.0 also has.
def is_changed(name):
    return any(pattern.match(name) for pattern in CHANGED)


copied = {}
new_registers = []
mapped = {}
pending = []
targets = []
for instance in patched:
    if not is_changed(instance.plain()):
        continue
    if instance.plain() not in released_by_name:
        new_registers.append(instance)
        for pin, net in instance.nets("in"):
            pending.append(key(net))
        continue
    pin = DATA_PIN.get(instance.kind, "D")
    net = dict(instance.pins)[pin]
    targets.append((instance.plain(), pin, key(net)))
    pending.append(key(net))

new_register_outputs = {key(net) for instance in new_registers for _, net in instance.nets("out")}
for net in new_register_outputs:
    mapped[net] = net
seen = set()
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    plain = net.lstrip("\\")
    if net in new_register_outputs:
        continue
    if plain in released_nets and not ANONYMOUS.match(plain) or net not in patched_driver:
        if plain not in released_nets:
            sys.exit(f"leaf {net} is not a net of release 1.0")
        mapped[net] = net
        continue
    driver, pin = patched_driver[net]
    if SEQUENTIAL.match(driver.kind):
        source = released_by_name.get(driver.plain())
        if source is None:
            sys.exit(f"{net} comes from {driver.plain()}, which release 1.0 does not have")
        mapped[net] = dict(source.pins)[pin]
        continue
    copied[driver.name] = driver
    for _, input_net in driver.nets("in"):
        pending.append(key(input_net))


# NAMES
def renamed(net):
    if net in mapped:
        return mapped[net]
    plain = net.lstrip("\\")
    return f"\\eco.{plain} " if net.startswith("\\") else f"eco{plain}"


# HYBRID
retarget = {(name, pin): renamed(net) for name, pin, net in targets}
output = list(released)
for instance in output:
    for index, (pin, net) in enumerate(instance.pins):
        if (instance.plain(), pin) in retarget:
            instance.pins[index] = (pin, retarget[(instance.plain(), pin)])

added = []
for instance in copied.values():
    clone = Instance(instance.kind, f"\\eco_cell.{instance.plain()} ", [])
    clone.pins = [(pin, renamed(key(net))) for pin, net in instance.pins]
    added.append(clone)
for instance in new_registers:
    clone = Instance(instance.kind, instance.name, instance.attributes)
    clone.pins = [(pin, renamed(key(net))) for pin, net in instance.pins]
    added.append(clone)
output.extend(added)

# Released gates left without a load are swept.
output_ports = declared(released_header, ("output",))
released_ids = {id(instance) for instance in released}
swept = 0
while True:
    loads = {}
    for instance in output:
        for _, net in instance.nets("in"):
            loads[key(net)] = loads.get(key(net), 0) + 1
        for _, net in instance.pins:
            if net.startswith("{"):
                for part in net.strip("{} ").split(","):
                    loads[key(part)] = loads.get(key(part), 0) + 1
    keep = []
    for instance in output:
        driven = [key(net) for _, net in instance.nets("out")]
        unused = driven and all(loads.get(net, 0) == 0 and net.lstrip("\\") not in output_ports for net in driven)
        if unused and not SEQUENTIAL.match(instance.kind) and id(instance) in released_ids:
            swept += 1
            continue
        keep.append(instance)
    if len(keep) == len(output):
        break
    output = keep

new_nets = sorted({key(net) for instance in added for _, net in instance.pins
                   if key(net).lstrip("\\") not in released_nets})

def spaced(net):
    return net + " " if net.startswith("\\") and not net.endswith(" ") else net


with open(output_path, "w") as file:
    file.write("/* Generated by eco/counter_clear/reference.py from the released and the resynthesized netlists */\n")
    for line in released_header:
        file.write(line + "\n")
    for net in new_nets:
        file.write(f"  wire {spaced(net)};\n")
    for instance in output:
        for line in instance.attributes:
            file.write(line + "\n")
        file.write(f"  {instance.kind} {instance.name}(\n")
        file.write(",\n".join(f"    .{pin}({spaced(net)})" for pin, net in instance.pins) + "\n  );\n")
    file.write("endmodule\n")

print(f"reference_targets {len(targets)}")
print(f"reference_new_registers {len(new_registers)}")
print(f"reference_copied_cells {len(copied)}")
print(f"reference_swept_cells {swept}")
print(f"reference_new_nets {len(new_nets)}")
