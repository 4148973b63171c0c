import json
import os
import subprocess
import sys
import unittest

from mtt_model import (
    STATUS_ACCESS, STATUS_BOUNDS, STATUS_BUS, STATUS_KEY, STATUS_OK, STATUS_PAGE,
    STATUS_WRITE_PROTECT, ImageBuilder, RegionDescriptor, RunDescriptor, WorkRequest,
    load_case, translate,
)

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mtt_model.py")

# Region 0x0001xx of VF 3 covers VA 0x40000 to 0x48000. Its page array sits at 0x300000 and
# the VF's leaf table at 0x200000 with 64 entries.
#
#   VA page  guest page  host page
#   0x40     0x10        0x5000
#   0x41     0x11        0x5001
#   0x42     0x20        0x7000
#   0x43     0x21        0x7001, W clear
#   0x44     invalid
#   0x45     0x12        invalid leaf entry
#   0x46     0x40        beyond the leaf table
#   0x47     0x22        0x9000
KEY = 0x000105
TAG = 0x1234


def base_image():
    builder = ImageBuilder(rtb=0x100000, nent=8)
    builder.vf(3, leaf_base=0x200, leaf_size=64)
    builder.vf(4, leaf_base=0x400, leaf_size=64, enable=False)
    builder.region(KEY, vf=3, first_vpage=0x40, npages=8, array_base=0x300,
                   pages=[0x10, 0x11, 0x20, 0x21, None, 0x12, 0x40, 0x22])
    builder.leaf(3, 0x10, 0x5000)
    builder.leaf(3, 0x11, 0x5001)
    builder.leaf(3, 0x20, 0x7000)
    builder.leaf(3, 0x21, 0x7001, write=False)
    builder.leaf(3, 0x12, 0x6000, valid=False)
    builder.leaf(3, 0x22, 0x9000)

    # read-only, write-only, invalid, foreign and disabled-VF regions
    builder.region(0x000201, vf=3, first_vpage=0x40, npages=8, array_base=0x300, write=False)
    builder.region(0x000302, vf=3, first_vpage=0x40, npages=8, array_base=0x300, read=False)
    builder.region(0x000403, vf=3, first_vpage=0x40, npages=8, array_base=0x300, valid=False)
    builder.region(0x000604, vf=3, first_vpage=0x40, npages=8, array_base=0x300, index=5)
    builder.region(0x000705, vf=4, first_vpage=0x40, npages=8, array_base=0x300)
    return builder


def run(builder, va, length, key=KEY, vf=3, write=False, tag=TAG, **options):
    registers, memory = builder.build()
    request = WorkRequest(va=va, length=length, key=key, vf=vf, write=write, tag=tag)
    return translate(registers, memory, [request], **options)


def fault(va, status):
    return RunDescriptor(va, 0, status, True, TAG & 0xFF)


def ok(addr, length, last=True):
    return RunDescriptor(addr, length, STATUS_OK, last, TAG & 0xFF)


class Formats(unittest.TestCase):

    def test_work_request_fields(self):
        request = WorkRequest(va=0x123456789ABC, length=0x89ABCDEF, key=0xABCDEF, vf=0x15,
                              write=True, tag=0xBEEF)
        self.assertEqual(request.pack(), 0xBEEF35ABCDEF123456789ABC89ABCDEF)
        self.assertEqual(WorkRequest.unpack(request.pack()), request)

    def test_reserved_bits_ignored(self):
        value = 0xBEEF35ABCDEF123456789ABC89ABCDEF | (3 << 110)
        self.assertEqual(WorkRequest.unpack(value).vf, 0x15)

    def test_run_descriptor_fields(self):
        descriptor = RunDescriptor(addr=0x5000123, length=0x100, status=STATUS_PAGE, last=True,
                                   tag=0x34)
        self.assertEqual(descriptor.pack(), 0x34C000001000000005000123)
        self.assertEqual(RunDescriptor.unpack(descriptor.pack()), descriptor)

    def test_region_descriptor_fields(self):
        descriptor = RegionDescriptor(key=0x000105, vf=3, first_vpage=0x40, npages=8,
                                      array_base=0x300, read=True, write=False)
        self.assertEqual(descriptor.pack(), 0x00000003_00000080_00000040_40004147)


class Translation(unittest.TestCase):

    def test_single_page(self):
        self.assertEqual(run(base_image(), 0x40123, 0x100), [ok(0x5000123, 0x100)])

    def test_last_byte_of_region(self):
        self.assertEqual(run(base_image(), 0x47FFF, 1), [ok(0x9000FFF, 1)])

    def test_pages_merge(self):
        self.assertEqual(run(base_image(), 0x40800, 0x1000), [ok(0x5000800, 0x1000)])

    def test_runs_split_at_gap(self):
        self.assertEqual(run(base_image(), 0x40000, 0x4000),
                         [ok(0x5000000, 0x2000, last=False), ok(0x7000000, 0x2000)])

    def test_tag_low_byte_and_order(self):
        registers, memory = base_image().build()
        requests = [WorkRequest(0x40000, 16, KEY, 3, tag=0x1234),
                    WorkRequest(0x40000, 0, KEY, 3, tag=0x0042),
                    WorkRequest(0x42000, 16, KEY, 3, tag=0xFF07)]
        self.assertEqual(translate(registers, memory, requests), [
            RunDescriptor(0x5000000, 16, STATUS_OK, True, 0x34),
            RunDescriptor(0x40000, 0, STATUS_BOUNDS, True, 0x42),
            RunDescriptor(0x7000000, 16, STATUS_OK, True, 0x07),
        ])


class RequestFaults(unittest.TestCase):

    def test_key_index_beyond_table(self):
        self.assertEqual(run(base_image(), 0x40000, 16, key=0x000805), [fault(0x40000, STATUS_KEY)])

    def test_key_variant_mismatch(self):
        self.assertEqual(run(base_image(), 0x40000, 16, key=0x000106), [fault(0x40000, STATUS_KEY)])

    def test_key_vf_mismatch(self):
        self.assertEqual(run(base_image(), 0x40000, 16, vf=2), [fault(0x40000, STATUS_KEY)])

    def test_key_invalid_descriptor(self):
        self.assertEqual(run(base_image(), 0x40000, 16, key=0x000403), [fault(0x40000, STATUS_KEY)])

    def test_key_foreign_descriptor(self):
        self.assertEqual(run(base_image(), 0x40000, 16, key=0x000504), [fault(0x40000, STATUS_KEY)])

    def test_key_vf_disabled(self):
        self.assertEqual(run(base_image(), 0x40000, 16, key=0x000705, vf=4),
                         [fault(0x40000, STATUS_KEY)])

    def test_bounds_zero_length(self):
        self.assertEqual(run(base_image(), 0x40000, 0), [fault(0x40000, STATUS_BOUNDS)])

    def test_bounds_below_region(self):
        self.assertEqual(run(base_image(), 0x3FFFF, 2), [fault(0x3FFFF, STATUS_BOUNDS)])

    def test_bounds_past_region_end(self):
        self.assertEqual(run(base_image(), 0x47F00, 0x101), [fault(0x47F00, STATUS_BOUNDS)])

    def test_access_write_to_read_only(self):
        self.assertEqual(run(base_image(), 0x40000, 16, key=0x000201, write=True),
                         [fault(0x40000, STATUS_ACCESS)])

    def test_access_read_from_write_only(self):
        self.assertEqual(run(base_image(), 0x40000, 16, key=0x000302),
                         [fault(0x40000, STATUS_ACCESS)])

    def test_bus_descriptor_fetch(self):
        builder = base_image().fail(0x100000 + 16 * 1)
        self.assertEqual(run(builder, 0x40000, 16), [fault(0x40000, STATUS_BUS)])


class Precedence(unittest.TestCase):

    def test_key_before_bounds(self):
        self.assertEqual(run(base_image(), 0x40000, 0, key=0x000106), [fault(0x40000, STATUS_KEY)])

    def test_bounds_before_disabled_vf(self):
        self.assertEqual(run(base_image(), 0x40000, 0, key=0x000705, vf=4),
                         [fault(0x40000, STATUS_BOUNDS)])

    def test_disabled_vf_before_access(self):
        builder = base_image()
        builder.region(0x000705, vf=4, first_vpage=0x40, npages=8, array_base=0x300, write=False)
        self.assertEqual(run(builder, 0x40000, 16, key=0x000705, vf=4, write=True),
                         [fault(0x40000, STATUS_KEY)])

    def test_bounds_before_access(self):
        self.assertEqual(run(base_image(), 0x48000, 16, key=0x000201, write=True),
                         [fault(0x48000, STATUS_BOUNDS)])

    def test_index_check_before_fetch_error(self):
        builder = base_image().fail(0x100000 + 16 * 8)
        self.assertEqual(run(builder, 0x40000, 16, key=0x000805), [fault(0x40000, STATUS_KEY)])


class PageFaults(unittest.TestCase):

    def test_invalid_guest_entry_after_runs(self):
        self.assertEqual(run(base_image(), 0x43000, 0x2000),
                         [ok(0x7001000, 0x1000, last=False), fault(0x44000, STATUS_PAGE)])

    def test_fault_on_first_page_reports_va(self):
        self.assertEqual(run(base_image(), 0x45008, 8), [fault(0x45008, STATUS_PAGE)])

    def test_guest_page_beyond_leaf_table(self):
        self.assertEqual(run(base_image(), 0x46000, 1), [fault(0x46000, STATUS_PAGE)])

    def test_pages_after_fault_send_nothing(self):
        self.assertEqual(run(base_image(), 0x44000, 0x4000), [fault(0x44000, STATUS_PAGE)])

    def test_runs_ahead_of_fault_split(self):
        self.assertEqual(run(base_image(), 0x40000, 0x5000), [
            ok(0x5000000, 0x2000, last=False),
            ok(0x7000000, 0x2000, last=False),
            fault(0x44000, STATUS_PAGE),
        ])

    def test_guest_line_bus_error(self):
        # entries of VA pages 0x44 to 0x47 share line 0x300020
        builder = base_image().fail(0x300020)
        self.assertEqual(run(builder, 0x42800, 0x2000),
                         [ok(0x7000800, 0x1800, last=False), fault(0x44000, STATUS_BUS)])

    def test_host_leaf_bus_error(self):
        # leaf entries of guest pages 0x20 to 0x23 share line 0x200100
        builder = base_image().fail(0x200100)
        self.assertEqual(run(builder, 0x41000, 0x2000),
                         [ok(0x5001000, 0x1000, last=False), fault(0x42000, STATUS_BUS)])

    def test_write_bit_ignored_in_base(self):
        self.assertEqual(run(base_image(), 0x43000, 16, write=True), [ok(0x7001000, 16)])

    def test_write_protect_eco(self):
        self.assertEqual(run(base_image(), 0x42F00, 0x200, write=True, write_protect=True),
                         [ok(0x7000F00, 0x100, last=False), fault(0x43000, STATUS_WRITE_PROTECT)])


class CommandLine(unittest.TestCase):

    def test_raw_lines_words_and_wr_data(self):
        # page array of region 0x0001xx given as one raw line, leaf entry as one word
        case = {
            "rtb": "0x100000",
            "nent": 4,
            "vfs": {"3": {"leaf_base": "0x200", "leaf_size": 64}},
            "regions": [{"key": "0x000105", "vf": 3, "first_vpage": "0x40", "npages": 1,
                         "array_base": "0x300"}],
            "lines": {"0x18000": "0x10001"},
            "words": {"0x200080": "0x5000003"},
            "requests": [{"wr_data": "0x12340300010500000004000800000010"}],
        }
        registers, memory, requests = load_case(case)
        self.assertEqual(requests, [WorkRequest(0x40008, 16, KEY, 3, tag=0x1234)])
        self.assertEqual(translate(registers, memory, requests), [ok(0x5000008, 16)])

    def test_case_from_standard_input(self):
        case = {
            "rtb": "0x100000",
            "nent": 4,
            "vfs": {"3": {"leaf_base": "0x200", "leaf_size": 64}},
            "regions": [{"key": "0x000105", "vf": 3, "first_vpage": "0x40", "npages": 2,
                         "array_base": "0x300", "pages": ["0x10", "0x11"]}],
            "leaves": {"3": {"0x10": "0x5000", "0x11": {"page": "0x5001"}}},
            "requests": [{"va": "0x40010", "len": "0x1000", "key": "0x000105", "vf": 3,
                          "tag": "0x1234"},
                         {"va": "0x40000", "len": 0, "key": "0x000105", "vf": 3, "tag": 1}],
        }
        result = subprocess.run([sys.executable, MODEL, "-", "--format", "json"],
                                input=json.dumps(case), capture_output=True, text=True,
                                check=True)
        descriptors = json.loads(result.stdout)
        self.assertEqual([(d["addr"], d["len"], d["status"], d["last"], d["tag"])
                          for d in descriptors],
                         [("0x5000010", 0x1000, STATUS_OK, 1, 0x34),
                          ("0x40000", 0, STATUS_BOUNDS, 1, 0x01)])


if __name__ == "__main__":
    unittest.main()
