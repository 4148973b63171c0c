#!/usr/bin/env python3
import argparse
import json
import sys
from dataclasses import dataclass, field

# STATUS CODES
STATUS_OK = 0
STATUS_KEY = 1
STATUS_BOUNDS = 2
STATUS_ACCESS = 3
STATUS_PAGE = 4
STATUS_BUS = 5
STATUS_WRITE_PROTECT = 6

STATUS_NAMES = {
    STATUS_OK: "ok",
    STATUS_KEY: "key",
    STATUS_BOUNDS: "bounds",
    STATUS_ACCESS: "access",
    STATUS_PAGE: "page",
    STATUS_BUS: "bus",
    STATUS_WRITE_PROTECT: "write_protect",
}

# SIZES
PAGE_BYTES = 4096
LINE_BYTES = 32
ENTRY_BYTES = 8
DESCRIPTOR_BYTES = 16
ADDR_MASK = (1 << 52) - 1
PAGE_MASK = (1 << 40) - 1
WORD_MASK = (1 << 64) - 1
LINE_MASK = (1 << 256) - 1

# REGISTER ADDRESSES
REG_RTB_LO = 0x001
REG_RTB_HI = 0x002
REG_NENT = 0x003
REG_VF_BASE = 0x100


def field_of(value, low, width):
    return (value >> low) & ((1 << width) - 1)


@dataclass(frozen=True)
class WorkRequest:
    va: int
    length: int
    key: int
    vf: int
    write: bool = False
    tag: int = 0

    def pack(self):
        value = self.length & 0xFFFF_FFFF
        value |= (self.va & ((1 << 48) - 1)) << 32
        value |= (self.key & 0xFF_FFFF) << 80
        value |= (self.vf & 0x1F) << 104
        value |= int(bool(self.write)) << 109
        value |= (self.tag & 0xFFFF) << 112
        return value

    @classmethod
    def unpack(cls, value):
        return cls(
            va=field_of(value, 32, 48),
            length=field_of(value, 0, 32),
            key=field_of(value, 80, 24),
            vf=field_of(value, 104, 5),
            write=bool(field_of(value, 109, 1)),
            tag=field_of(value, 112, 16),
        )


@dataclass(frozen=True)
class RunDescriptor:
    addr: int
    length: int
    status: int
    last: bool
    tag: int

    def pack(self):
        value = self.addr & ADDR_MASK
        value |= (self.length & 0xFFFF_FFFF) << 52
        value |= (self.status & 0x7) << 84
        value |= int(bool(self.last)) << 87
        value |= (self.tag & 0xFF) << 88
        return value

    @classmethod
    def unpack(cls, value):
        return cls(
            addr=field_of(value, 0, 52),
            length=field_of(value, 52, 32),
            status=field_of(value, 84, 3),
            last=bool(field_of(value, 87, 1)),
            tag=field_of(value, 88, 8),
        )

    def __repr__(self):
        return (f"RunDescriptor(addr={self.addr:#x}, length={self.length:#x}, "
                f"status={self.status}, last={int(self.last)}, tag={self.tag:#04x})")

    def describe(self):
        return (f"{self.pack():024x}  tag={self.tag:02x} addr={self.addr:013x} "
                f"len={self.length:#x} status={STATUS_NAMES.get(self.status, self.status)} "
                f"last={int(self.last)}")


@dataclass(frozen=True)
class RegionDescriptor:
    key: int
    vf: int
    first_vpage: int
    npages: int
    array_base: int        # page array, HPA[51:12]
    read: bool = True
    write: bool = True
    valid: bool = True

    def pack(self):
        value = int(bool(self.valid))
        value |= (self.vf & 0x1F) << 1
        value |= (self.key & 0xFF_FFFF) << 6
        value |= int(bool(self.read)) << 30
        value |= int(bool(self.write)) << 31
        value |= (self.first_vpage & ((1 << 36) - 1)) << 32
        value |= (self.npages & 0xF_FFFF) << 68
        value |= (self.array_base & PAGE_MASK) << 88
        return value

    @classmethod
    def unpack(cls, value):
        return cls(
            valid=bool(field_of(value, 0, 1)),
            vf=field_of(value, 1, 5),
            key=field_of(value, 6, 24),
            read=bool(field_of(value, 30, 1)),
            write=bool(field_of(value, 31, 1)),
            first_vpage=field_of(value, 32, 36),
            npages=field_of(value, 68, 20),
            array_base=field_of(value, 88, 40),
        )


@dataclass
class VfEntry:
    enable: bool = False
    leaf_base: int = 0     # leaf table, HPA[51:12]
    leaf_size: int = 0     # entries


@dataclass
class Registers:
    rtb: int = 0           # byte address, 4 KiB aligned
    nent: int = 0
    vfs: dict = field(default_factory=dict)

    def vf_entry(self, vf):
        return self.vfs.get(vf, VfEntry())

    def ring_writes(self):
        """Register writes, as (word address, data), that set up this state."""
        writes = [
            (REG_RTB_LO, self.rtb & 0xFFFF_F000),
            (REG_RTB_HI, (self.rtb >> 32) & 0xF_FFFF),
            (REG_NENT, self.nent & 0x1_FFFF),
        ]
        for vf in sorted(self.vfs):
            entry = self.vfs[vf]
            leaf_address = entry.leaf_base << 12
            base = REG_VF_BASE + 4 * vf
            writes.append((base + 0, int(bool(entry.enable))))
            writes.append((base + 1, leaf_address & 0xFFFF_F000))
            writes.append((base + 2, (leaf_address >> 32) & 0xF_FFFF))
            writes.append((base + 3, entry.leaf_size & 0xFFFF_FFFF))
        return writes


class HostMemory:
    """Sparse host memory of 64-bit words, plus the lines whose reads fail.

    The error set must hold for the whole list of requests. A line that once
    returned good data can sit in a cache, so making it fail later has no
    effect in the design until an invalidation.
    """

    def __init__(self):
        self.words = {}
        self.error_lines = set()

    def write_word(self, addr, value):
        if addr % ENTRY_BYTES:
            raise ValueError(f"word address {addr:#x} is not 8-byte aligned")
        self.words[addr & ADDR_MASK] = value & WORD_MASK

    def read_word(self, addr):
        return self.words.get(addr & ADDR_MASK, 0)

    def write_line(self, line, data):
        for index in range(4):
            self.write_word((line << 5) + ENTRY_BYTES * index, data >> (64 * index))

    def read_line(self, line):
        return sum(self.read_word((line << 5) + ENTRY_BYTES * index) << (64 * index)
                   for index in range(4))

    def fail_line(self, line):
        self.error_lines.add(line)

    def fails(self, addr):
        return ((addr & ADDR_MASK) >> 5) in self.error_lines

    def lines(self):
        return {line: self.read_line(line) for line in sorted({addr >> 5 for addr in self.words})}


# TRANSLATION

def request_fault(request, status):
    return [RunDescriptor(request.va, 0, status, True, request.tag & 0xFF)]


def check_request(registers, memory, request):
    """Front-end checks. Returns (status, descriptor); status None means passed."""
    index = request.key >> 8
    if index >= registers.nent:
        return STATUS_KEY, None

    # descriptor fetch
    entry_addr = (registers.rtb + DESCRIPTOR_BYTES * index) & ADDR_MASK
    if memory.fails(entry_addr):
        return STATUS_BUS, None
    raw = memory.read_word(entry_addr) | (memory.read_word(entry_addr + ENTRY_BYTES) << 64)
    descriptor = RegionDescriptor.unpack(raw)

    if not descriptor.valid or descriptor.key != request.key or descriptor.vf != request.vf:
        return STATUS_KEY, descriptor

    # bounds, without overflow
    region_start = descriptor.first_vpage * PAGE_BYTES
    region_end = (descriptor.first_vpage + descriptor.npages) * PAGE_BYTES
    if request.length == 0:
        return STATUS_BOUNDS, descriptor
    if request.va < region_start or request.va + request.length > region_end:
        return STATUS_BOUNDS, descriptor

    if not registers.vf_entry(request.vf).enable:
        return STATUS_KEY, descriptor
    if request.write and not descriptor.write:
        return STATUS_ACCESS, descriptor
    if not request.write and not descriptor.read:
        return STATUS_ACCESS, descriptor
    return None, descriptor


def walk_page(registers, memory, request, descriptor, vpage, write_protect):
    """Guest array entry, then host leaf entry. Returns (status, host page)."""
    guest_addr = (descriptor.array_base * PAGE_BYTES
                  + ENTRY_BYTES * (vpage - descriptor.first_vpage)) & ADDR_MASK
    if memory.fails(guest_addr):
        return STATUS_BUS, None
    guest_entry = memory.read_word(guest_addr)
    if not guest_entry & 1:
        return STATUS_PAGE, None
    guest_page = field_of(guest_entry, 12, 40)

    vf = registers.vf_entry(request.vf)
    if guest_page >= vf.leaf_size:
        return STATUS_PAGE, None
    leaf_addr = (vf.leaf_base * PAGE_BYTES + ENTRY_BYTES * guest_page) & ADDR_MASK
    if memory.fails(leaf_addr):
        return STATUS_BUS, None
    leaf_entry = memory.read_word(leaf_addr)
    if not leaf_entry & 1:
        return STATUS_PAGE, None

    # only with the write-protection ECO
    if write_protect and request.write and not leaf_entry & 2:
        return STATUS_WRITE_PROTECT, None
    return STATUS_OK, field_of(leaf_entry, 12, 40)


def translate_request(registers, memory, request, write_protect=False):
    status, descriptor = check_request(registers, memory, request)
    if status is not None:
        return request_fault(request, status)

    tag = request.tag & 0xFF
    end = request.va + request.length
    first_page = request.va >> 12
    last_page = (end - 1) >> 12
    runs = []
    open_start = None
    open_end = None

    for vpage in range(first_page, last_page + 1):
        status, host_page = walk_page(registers, memory, request, descriptor, vpage, write_protect)
        if status != STATUS_OK:
            if open_start is not None:
                runs.append(RunDescriptor(open_start, open_end - open_start, STATUS_OK, False, tag))
            fault_va = request.va if vpage == first_page else vpage * PAGE_BYTES
            runs.append(RunDescriptor(fault_va, 0, status, True, tag))
            return runs

        offset_start = request.va % PAGE_BYTES if vpage == first_page else 0
        offset_end = (end - 1) % PAGE_BYTES + 1 if vpage == last_page else PAGE_BYTES
        start = host_page * PAGE_BYTES + offset_start
        stop = host_page * PAGE_BYTES + offset_end

        # run extend
        if open_start is not None and start == open_end:
            open_end = stop
            continue
        if open_start is not None:
            runs.append(RunDescriptor(open_start, open_end - open_start, STATUS_OK, False, tag))
        open_start = start
        open_end = stop

    runs.append(RunDescriptor(open_start, open_end - open_start, STATUS_OK, True, tag))
    return runs


def translate(registers, memory, requests, write_protect=False):
    descriptors = []
    for request in requests:
        descriptors.extend(translate_request(registers, memory, request, write_protect))
    return descriptors


# IMAGE BUILDER

class ImageBuilder:
    """Builds registers and host memory from regions, page arrays and leaf tables."""

    def __init__(self, rtb=0, nent=0):
        self.registers = Registers(rtb=rtb, nent=nent)
        self.memory = HostMemory()

    def vf(self, vf, leaf_base, leaf_size, enable=True):
        self.registers.vfs[vf] = VfEntry(enable=enable, leaf_base=leaf_base, leaf_size=leaf_size)
        return self

    def region(self, key, vf, first_vpage, npages, array_base, pages=(),
               read=True, write=True, valid=True, index=None):
        """Writes a descriptor at table index key[23:8] (or index) and its page array.

        pages lists the guest-physical page of each VA page from first_vpage on.
        None writes an invalid entry.
        """
        descriptor = RegionDescriptor(key=key, vf=vf, first_vpage=first_vpage, npages=npages,
                                      array_base=array_base, read=read, write=write, valid=valid)
        slot = key >> 8 if index is None else index
        addr = self.registers.rtb + DESCRIPTOR_BYTES * slot
        value = descriptor.pack()
        self.memory.write_word(addr, value)
        self.memory.write_word(addr + ENTRY_BYTES, value >> 64)
        for offset, guest_page in enumerate(pages):
            entry = 0 if guest_page is None else ((guest_page & PAGE_MASK) << 12) | 1
            self.memory.write_word(array_base * PAGE_BYTES + ENTRY_BYTES * offset, entry)
        return self

    def leaf(self, vf, guest_page, host_page, write=True, valid=True):
        """Writes the host leaf entry of guest_page in the VF's leaf table."""
        entry = ((host_page & PAGE_MASK) << 12) | (int(bool(write)) << 1) | int(bool(valid))
        base = self.registers.vf_entry(vf).leaf_base
        self.memory.write_word(base * PAGE_BYTES + ENTRY_BYTES * guest_page, entry)
        return self

    def fail(self, addr):
        """Makes the line holding byte address addr return an AXI error."""
        self.memory.fail_line((addr & ADDR_MASK) >> 5)
        return self

    def build(self):
        return self.registers, self.memory


# CASE FILES

def number(value):
    if isinstance(value, bool):
        return int(value)
    if isinstance(value, int):
        return value
    return int(value, 0)


def load_case(case):
    builder = ImageBuilder(rtb=number(case.get("rtb", 0)), nent=number(case.get("nent", 0)))

    for vf, entry in case.get("vfs", {}).items():
        builder.vf(number(vf), number(entry.get("leaf_base", 0)), number(entry.get("leaf_size", 0)),
                   enable=bool(entry.get("enable", True)))

    for region in case.get("regions", []):
        pages = [None if page is None else number(page) for page in region.get("pages", [])]
        builder.region(
            key=number(region["key"]),
            vf=number(region["vf"]),
            first_vpage=number(region["first_vpage"]),
            npages=number(region["npages"]),
            array_base=number(region["array_base"]),
            pages=pages,
            read=bool(region.get("read", True)),
            write=bool(region.get("write", True)),
            valid=bool(region.get("valid", True)),
            index=number(region["index"]) if "index" in region else None,
        )

    for vf, table in case.get("leaves", {}).items():
        for guest_page, host in table.items():
            if host is None:
                builder.leaf(number(vf), number(guest_page), 0, write=False, valid=False)
            elif isinstance(host, dict):
                builder.leaf(number(vf), number(guest_page), number(host.get("page", 0)),
                             write=bool(host.get("write", True)), valid=bool(host.get("valid", True)))
            else:
                builder.leaf(number(vf), number(guest_page), number(host))

    registers, memory = builder.build()
    for addr, value in case.get("words", {}).items():
        memory.write_word(number(addr), number(value))
    for line, value in case.get("lines", {}).items():
        memory.write_line(number(line), number(value))
    for line in case.get("error_lines", []):
        memory.fail_line(number(line))

    requests = []
    for request in case.get("requests", []):
        if "wr_data" in request:
            requests.append(WorkRequest.unpack(number(request["wr_data"])))
        else:
            requests.append(WorkRequest(
                va=number(request["va"]),
                length=number(request["len"]),
                key=number(request["key"]),
                vf=number(request["vf"]),
                write=bool(request.get("write", False)),
                tag=number(request.get("tag", 0)),
            ))
    return registers, memory, requests


def vectors(registers, memory, requests, descriptors):
    """Flat text for a testbench: one record per line, led by a letter.

    R address data (register write), L line data, E line (AXI error),
    W wr_data, D run_data. All values are hexadecimal.
    """
    records = [f"R {addr:03x} {value:08x}" for addr, value in registers.ring_writes()]
    records += [f"L {line:012x} {data:064x}" for line, data in memory.lines().items()]
    records += [f"E {line:012x}" for line in sorted(memory.error_lines)]
    records += [f"W {request.pack():032x}" for request in requests]
    records += [f"D {descriptor.pack():024x}" for descriptor in descriptors]
    return "\n".join(records)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected run descriptors for a case file.")
    parser.add_argument("case", help="JSON case file, or - for standard input")
    parser.add_argument("--format", choices=("text", "json", "vectors"), default="text")
    parser.add_argument("--write-protect", action="store_true",
                        help="apply the write-protection ECO (status 6)")
    arguments = parser.parse_args(argv)

    if arguments.case == "-":
        case = json.load(sys.stdin)
    else:
        with open(arguments.case, encoding="utf-8") as handle:
            case = json.load(handle)
    registers, memory, requests = load_case(case)
    descriptors = translate(registers, memory, requests, arguments.write_protect)

    if arguments.format == "json":
        print(json.dumps([{
            "addr": f"{d.addr:#x}", "len": d.length, "status": d.status,
            "last": int(d.last), "tag": d.tag, "run_data": f"{d.pack():#026x}",
        } for d in descriptors], indent=2))
    elif arguments.format == "vectors":
        print(vectors(registers, memory, requests, descriptors))
    else:
        for descriptor in descriptors:
            print(descriptor.describe())
    return 0


if __name__ == "__main__":
    sys.exit(main())
