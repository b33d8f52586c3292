#!/usr/bin/env python3
# ============================================================================
# noc_model.py  Packet-level reference model of the fabric
# ============================================================================

import argparse
import pathlib
import random
import sys

# ============================================================================
# Geometry
# ============================================================================

COLUMNS = 4
ROWS = 2
ROUTERS = COLUMNS * ROWS
NUM_VCS = 4
DEPTH = 4

NORTH = 0
EAST = 1
SOUTH = 2
WEST = 3
LOCAL = 4
PORT_NAMES = ("north", "east", "south", "west", "local")

DISPLAY_LATENCY = 5
TWO_CLASS_FLITS_PER_KCYCLE = 1000
SINGLE_CLASS_FLITS_PER_KCYCLE = 1000 * DEPTH // 5


def position(router):
    return router % COLUMNS, router // COLUMNS


def router_at(column, row):
    return row * COLUMNS + column


def output_port(router, destination):
    """Output port in the router's own frame, with row 1 mirrored about the x axis."""
    x, y = position(router)
    dx, dy = position(destination)
    mirrored = y == 1
    if dx > x:
        return EAST
    if dx < x:
        return WEST
    if dy > y:
        return SOUTH if mirrored else NORTH
    if dy < y:
        return NORTH if mirrored else SOUTH
    return LOCAL


def neighbour(router, port):
    """Router behind an output port, in die coordinates."""
    x, y = position(router)
    mirrored = y == 1
    if port == EAST:
        x += 1
    elif port == WEST:
        x -= 1
    elif port == NORTH:
        y += -1 if mirrored else 1
    elif port == SOUTH:
        y += 1 if mirrored else -1
    else:
        return router
    if not (0 <= x < COLUMNS and 0 <= y < ROWS):
        raise ValueError(f"router {router} has no neighbour behind port {PORT_NAMES[port]}")
    return router_at(x, y)


def path(source, destination):
    """List of (router, output port) from the source router to the local output."""
    hops = []
    router = source
    while True:
        port = output_port(router, destination)
        hops.append((router, port))
        if port == LOCAL:
            return hops
        router = neighbour(router, port)
        if len(hops) > ROUTERS:
            raise RuntimeError(f"route from {source} to {destination} does not end")


def hop_count(source, destination):
    return len(path(source, destination))


def latency(source, destination):
    """Cycles from loc{j}_in_valid to loc{k}_out_valid with no contention."""
    return 3 + 3 * hop_count(source, destination)


# ============================================================================
# Packets and delivery
# ============================================================================

class Packet:
    def __init__(self, source, destination, vc, length):
        self.source = source
        self.destination = destination
        self.vc = vc
        self.length = length

    def key(self):
        return self.source, self.vc, self.destination


def deliver(packets_by_source):
    """Packets each destination receives, in order for every (source, VC)."""
    received = {}
    for source in range(ROUTERS):
        for packet in packets_by_source.get(source, []):
            if packet.source != source:
                raise ValueError(f"packet listed under source {source} names source {packet.source}")
            received.setdefault(packet.key(), []).append(packet)
    return received


def port_counts(packets_by_source):
    """Flits sent on each output port of each router: counts[router][port]."""
    counts = [[0] * 5 for _ in range(ROUTERS)]
    for packets in packets_by_source.values():
        for packet in packets:
            for router, port in path(packet.source, packet.destination):
                counts[router][port] += packet.length
    return counts


def uniform_packets(seed, sources, count, max_length=5):
    generator = random.Random(seed)
    packets = {}
    for source in range(ROUTERS):
        packets[source] = []
        if source not in sources:
            continue
        for _ in range(count):
            destination = generator.randrange(ROUTERS)
            vc = generator.randrange(NUM_VCS)
            length = generator.randint(1, max_length)
            packets[source].append(Packet(source, destination, vc, length))
    return packets


# ============================================================================
# Sleep and bypass on an idle fabric
# ============================================================================

def packet_events(source, destination, vc, ever_on=0x0005_0000):
    """BYPASS and WAKE events of one packet sent when every sleepable domain is asleep.

    The local retiming raises its wake one cycle before the flit reaches the
    tile, so a sleeping local VC catches the flit in its bypass register. On
    the mesh the upstream wake leads the flit by two cycles, so the flit is
    buffered. A wake on a port wakes every sleeping VC domain of that port,
    and the output domain wakes on the flit's route.
    """
    bypass = [0] * ROUTERS
    wake = [0] * ROUTERS
    hops = path(source, destination)
    in_port = LOCAL
    for index, (router, port) in enumerate(hops):
        sleeping = [v for v in range(NUM_VCS) if not (ever_on >> (4 * in_port + v)) & 1]
        wake[router] += len(sleeping)
        if not (ever_on >> (20 + port)) & 1:
            wake[router] += 1
        if index == 0 and vc in sleeping:
            bypass[router] += 1
        if port != LOCAL:
            in_port = facing_port(router, port)
    return bypass, wake


def facing_port(router, port):
    """Input port, in the neighbour's frame, on which a flit from this output arrives."""
    other = neighbour(router, port)
    for candidate in (NORTH, EAST, SOUTH, WEST):
        try:
            if neighbour(other, candidate) == router:
                return candidate
        except ValueError:
            continue
    raise RuntimeError(f"routers {router} and {other} do not face each other")


def latency_sequence():
    """The latency run's packets: every (source, destination) pair once, one at a time."""
    sequence = []
    for source in range(ROUTERS):
        for destination in range(ROUTERS):
            vc = (source * ROUTERS + destination) % NUM_VCS
            sequence.append((source, destination, vc))
    return sequence


def latency_counters():
    """Counter values after the latency run: [router][N, E, S, W, L, BYPASS, WAKE]."""
    counters = [[0] * 7 for _ in range(ROUTERS)]
    for source, destination, vc in latency_sequence():
        for router, port in path(source, destination):
            counters[router][port] += 1
        bypass, wake = packet_events(source, destination, vc)
        for router in range(ROUTERS):
            counters[router][5] += bypass[router]
            counters[router][6] += wake[router]
    return counters


# ============================================================================
# Register map
# ============================================================================

OKAY = 0
SLVERR = 2

UNMAPPED = 0
RW = 1
RC = 2
RO = 3

# offset: (name, access, reset, writable mask)
ROUTER_REGISTERS = {
    0x00: ("GATE_CTRL", RW, 0x0000_0001, 0x0000_0001),
    0x04: ("IDLE_CYCLES", RW, 0x0000_0004, 0x0000_000F),
    0x08: ("EVER_ON", RW, 0x0005_0000, 0x01FF_FFFF),
    0x10: ("FLITS_NORTH", RC, 0, 0xFFFF_FFFF),
    0x14: ("FLITS_EAST", RC, 0, 0xFFFF_FFFF),
    0x18: ("FLITS_SOUTH", RC, 0, 0xFFFF_FFFF),
    0x1C: ("FLITS_WEST", RC, 0, 0xFFFF_FFFF),
    0x20: ("FLITS_LOCAL", RC, 0, 0xFFFF_FFFF),
    0x24: ("BYPASS", RC, 0, 0xFFFF_FFFF),
    0x28: ("WAKE", RC, 0, 0xFFFF_FFFF),
}
STATUS_ADDRESS = 0x800
COUNTER_OFFSETS = (0x10, 0x14, 0x18, 0x1C, 0x20, 0x24, 0x28)


def decode(address):
    """(router, offset, access) of the word that holds a byte address."""
    word = address & 0xFFC
    if word == STATUS_ADDRESS:
        return None, word, RO
    if word < 0x100 * ROUTERS and (word & 0xFF) in ROUTER_REGISTERS:
        return word >> 8, word & 0xFF, ROUTER_REGISTERS[word & 0xFF][1]
    return None, None, UNMAPPED


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if (strobe >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class RegisterFile:
    def __init__(self):
        self.core_reset = False
        self.reset_axi()
        self.counters = [dict.fromkeys(COUNTER_OFFSETS, 0) for _ in range(ROUTERS)]

    def reset_axi(self):
        self.config = [{offset: entry[2] for offset, entry in ROUTER_REGISTERS.items() if entry[1] == RW}
                       for _ in range(ROUTERS)]

    def reset_core(self, active):
        self.core_reset = active
        if active:
            self.counters = [dict.fromkeys(COUNTER_OFFSETS, 0) for _ in range(ROUTERS)]

    def count(self, router, offset, events=1):
        if not self.core_reset:
            self.counters[router][offset] = (self.counters[router][offset] + events) & 0xFFFF_FFFF

    def write(self, address, data, strobe):
        router, offset, access = decode(address)
        if access == UNMAPPED:
            return SLVERR
        if access == RO:
            return OKAY
        if access == RC:
            if self.core_reset:
                return SLVERR
            if strobe:
                self.counters[router][offset] = 0
            return OKAY
        writable = ROUTER_REGISTERS[offset][3] & strobe_mask(strobe)
        old = self.config[router][offset]
        self.config[router][offset] = (old & ~writable) | (data & writable)
        return OKAY

    def read(self, address):
        router, offset, access = decode(address)
        if access == UNMAPPED:
            return 0, SLVERR
        if access == RO:
            return int(self.core_reset), OKAY
        if access == RC:
            if self.core_reset:
                return 0, SLVERR
            return self.counters[router][offset], OKAY
        return self.config[router][offset], OKAY

    def write_and_read(self, write_address, data, strobe, read_address):
        """A write and a read taken in the same AXI cycle: the write goes first."""
        write_response = self.write(write_address, data, strobe)
        return write_response, self.read(read_address)


def probe_addresses():
    """Every mapped word, a set of unmapped words and some unaligned addresses."""
    addresses = []
    for router in range(ROUTERS):
        for offset in ROUTER_REGISTERS:
            addresses.append(0x100 * router + offset)
    addresses.append(STATUS_ADDRESS)
    addresses += [0x00C, 0x02C, 0x030, 0x0FC, 0x10C, 0x3F0, 0x7FC, 0x804,
                  0x808, 0x8FC, 0x900, 0xA28, 0xC00, 0xFFC]
    addresses += [0x001, 0x106, 0x20B, 0x313, 0x72A, 0x801, 0x00D]
    return addresses


# ============================================================================
# Bench data
# ============================================================================

GENERATED = "generated by model/noc_model.py --write tests/cases/bench, do not edit"
PACKET_SLOTS = 1024

TRAFFIC = {
    "uniform": dict(seed=101, sources=range(ROUTERS), count=240),
    "config": dict(seed=202, sources=range(ROUTERS), count=120),
    "half": dict(seed=303, sources=(2, 5), count=400),
    "workload": dict(seed=404, sources=range(ROUTERS), count=700),
}


def hex_lines(width, values):
    digits = (width + 3) // 4
    return [f"{value:0{digits}x}" for value in values]


def packet_word(packet):
    return 0x100 | ((packet.length - 1) << 5) | (packet.vc << 3) | packet.destination


def bench_files():
    """Contents of every data file the bench reads, by file name."""
    files = {}

    # Paths and latencies, one word per (source, destination)
    words = [(vc << 12) | (latency(source, destination) << 4) | hop_count(source, destination)
             for source, destination, vc in latency_sequence()]
    files["paths.hex"] = hex_lines(16, words)

    files["constants.hex"] = hex_lines(32, [DISPLAY_LATENCY, DEPTH,
                                            TWO_CLASS_FLITS_PER_KCYCLE,
                                            SINGLE_CLASS_FLITS_PER_KCYCLE])

    counters = latency_counters()
    files["latency_counts.hex"] = hex_lines(32, [counters[r][i] if i < 7 else 0
                                                 for r in range(ROUTERS) for i in range(8)])

    # Register probes: address, access, reset value, writable mask
    words = []
    registers = RegisterFile()
    for address in probe_addresses():
        router, offset, access = decode(address)
        data, response = registers.read(address)
        mask = ROUTER_REGISTERS[offset][3] if access in (RW, RC) else 0
        words.append((address << 80) | (access << 76) | (response << 72) | (data << 32) | mask)
    files["registers.hex"] = hex_lines(96, words)

    # Traffic and the flit counts it leaves in each router
    for name, settings in TRAFFIC.items():
        packets = uniform_packets(settings["seed"], set(settings["sources"]), settings["count"])
        words = []
        for source in range(ROUTERS):
            listed = [packet_word(packet) for packet in packets[source]]
            words += listed + [0] * (PACKET_SLOTS - len(listed))
        files[f"{name}_packets.hex"] = hex_lines(12, words)
        counts = port_counts(packets)
        delivered = [0] * ROUTERS
        for packet_list in packets.values():
            for packet in packet_list:
                delivered[packet.destination] += packet.length
        files[f"{name}_counts.hex"] = hex_lines(32, [counts[r][i] if i < 5 else (delivered[r] if i == 5 else 0)
                                                      for r in range(ROUTERS) for i in range(8)])

    return {name: [f"// {GENERATED}"] + lines for name, lines in files.items()}


def write_bench_files(directory):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for name, lines in bench_files().items():
        (directory / name).write_text("\n".join(lines) + "\n")


def check_bench_files(directory):
    """Differences between the bench data in a directory and the model's."""
    directory = pathlib.Path(directory)
    problems = []
    for name, lines in bench_files().items():
        target = directory / name
        if not target.exists():
            problems.append(f"{name}: missing")
            continue
        found = target.read_text().splitlines()
        if found != lines:
            for number, (want, got) in enumerate(zip(lines, found), start=1):
                if want != got:
                    problems.append(f"{name}:{number}: model gives {want}, file has {got}")
                    break
            else:
                problems.append(f"{name}: {len(found)} lines, model gives {len(lines)}")
    return problems


# ============================================================================
# Load under the full workload
# ============================================================================

def router_load(name="workload"):
    settings = TRAFFIC[name]
    packets = uniform_packets(settings["seed"], set(settings["sources"]), settings["count"])
    counts = port_counts(packets)
    return [sum(row) for row in counts]


def main():
    parser = argparse.ArgumentParser(description="Whitbyjet-NOC reference model")
    parser.add_argument("--write", metavar="DIR", help="write the bench data")
    parser.add_argument("--check", metavar="DIR", help="compare the bench data with the model")
    parser.add_argument("--load", action="store_true", help="print flits through each router under the workload")
    arguments = parser.parse_args()

    if arguments.write:
        write_bench_files(arguments.write)
    if arguments.check:
        problems = check_bench_files(arguments.check)
        for problem in problems:
            print(problem)
        if problems:
            return 1
        print(f"{arguments.check}: bench data agrees with the model")
    if arguments.load:
        for router, flits in enumerate(router_load()):
            x, y = position(router)
            print(f"u_tile_r{y}_c{x}  {flits:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
