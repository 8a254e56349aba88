# ----------------------------------------------------------------------
# test_reoc_model.py  hand-worked cases against the reference model
# ----------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import reoc_model as model
from reoc_model import image_words, pattern_header, write_header, commit_header

ALL_ONES = (1 << 128) - 1


def ones(first, last):
    """Word with bits first to last set."""
    return ((1 << (last - first + 1)) - 1) << first


def load(reoc, image, carrier=0):
    for first, data in model.image_packets(carrier, image):
        reoc.desc(first, data)


def opened(image, sfn=0, slot=0, carrier=0, change_order=False):
    """Model whose current slot (sfn, slot + 1) was compiled from image."""
    reoc = model.Reoc(change_order)
    load(reoc, image, carrier)
    reoc.strobe(carrier, sfn, slot)
    mu = image[0] >> 9 & 3
    reoc.strobe(carrier, *model.next_slot(sfn, slot, mu))
    return reoc


# ----------------------------------------------------------------------
# Carrier edge
# ----------------------------------------------------------------------

class CarrierEdge(unittest.TestCase):
    def test_275_prb(self):
        reoc = opened(image_words(n_prb=275))
        self.assertEqual(reoc.request(0, 3, 25, 0), (ones(100, 127), 100))
        self.assertEqual(reoc.request(0, 3, 24, 0), (0, 128))
        self.assertEqual(reoc.carriers[0].symbol_counts(), [3300] * 14)

    def test_273_prb(self):
        reoc = opened(image_words(n_prb=273))
        self.assertEqual(reoc.request(0, 13, 25, 0), (ones(76, 127), 76))
        self.assertEqual(reoc.carriers[0].symbol_counts(), [3276] * 14)

    def test_above_275_acts_as_275(self):
        reoc = opened(image_words(n_prb=511))
        self.assertEqual(reoc.request(0, 0, 25, 0), (ones(100, 127), 100))

    def test_narrow_carrier(self):
        reoc = opened(image_words(n_prb=51))
        self.assertEqual(reoc.request(0, 0, 4, 0), (ones(100, 127), 100))
        self.assertEqual(reoc.request(0, 0, 5, 0), (ALL_ONES, 0))
        self.assertEqual(reoc.carriers[0].symbol_counts(), [612] * 14)

    def test_no_prb(self):
        reoc = opened(image_words(n_prb=0))
        self.assertEqual(reoc.request(0, 0, 0, 0), (ALL_ONES, 0))
        self.assertEqual(reoc.carriers[0].symbol_counts(), [0] * 14)


# ----------------------------------------------------------------------
# RE patterns
# ----------------------------------------------------------------------

class Patterns(unittest.TestCase):
    def test_comb_with_fd_cdm2(self):
        # Groups start at REs 0, 4 and 8, two REs each: 0x333 in every PRB.
        csi_rs = pattern_header(fd_cdm=1, re_start=0x111, symbols=1 << 5)
        reoc = opened(image_words(patterns=[(csi_rs, [0, 1])]))
        self.assertEqual(reoc.request(0, 5, 0, 0), (0x333333, 116))
        self.assertEqual(reoc.request(0, 4, 0, 0), (0, 128))
        counts = [3300] * 14
        counts[5] = 3288
        self.assertEqual(reoc.carriers[0].symbol_counts(), counts)

    def test_re_masks(self):
        cases = [
            (pattern_header(prb_granular=1, re_start=0x001), 0xFFF),
            (pattern_header(fd_cdm=0, re_start=0x801), 0x801),
            (pattern_header(fd_cdm=2, re_start=0x001), 0x00F),
            (pattern_header(fd_cdm=3, re_start=0x010), 0x0F0),
            (pattern_header(fd_cdm=2, re_start=0x400), 0xC00),
            (pattern_header(fd_cdm=1, re_start=0x000), 0x000),
        ]
        for header, mask in cases:
            self.assertEqual(model.re_mask(header), mask)

    def test_group_does_not_wrap(self):
        late = pattern_header(fd_cdm=2, re_start=0x800)
        reoc = opened(image_words(patterns=[(late, [0])]))
        self.assertEqual(reoc.request(0, 0, 0, 0), (1 << 11, 127))

    def test_prb_straddling_words(self):
        # PRB 10 is subcarriers 120 to 131.
        rate_match = pattern_header(prb_granular=1)
        reoc = opened(image_words(patterns=[(rate_match, [10])]))
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(120, 127), 120))
        self.assertEqual(reoc.request(0, 0, 1, 0), (ones(0, 3), 124))

    def test_overlap_counted_once(self):
        first = pattern_header(prb_granular=1)
        second = pattern_header(re_start=0xFFF)
        patterns = [(first, [0])] + [(0, [])] * 5 + [(second, [0, 1])]
        reoc = opened(image_words(patterns=patterns))
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(0, 23), 104))
        buffer = reoc.carriers[0].serving_buffer()
        self.assertEqual(buffer.passes, 2)
        self.assertEqual(buffer.symbol_counts()[0], 3300 - 24)

    def test_disabled_and_symbol_bitmap(self):
        off = pattern_header(enable=0, prb_granular=1)
        some = pattern_header(prb_granular=1, symbols=0b10000000000001)
        reoc = opened(image_words(patterns=[(off, [0]), (some, [1])]))
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(12, 23), 116))
        self.assertEqual(reoc.request(0, 1, 0, 0), (0, 128))
        self.assertEqual(reoc.request(0, 13, 0, 0), (ones(12, 23), 116))

    def test_prb_above_275_ignored(self):
        wide = pattern_header(prb_granular=1)
        reoc = opened(image_words(n_prb=275, patterns=[(wide, [274, 275, 319])]))
        self.assertEqual(reoc.request(0, 0, 25, 0), (ones(88, 127), 88))


# ----------------------------------------------------------------------
# Periodicity and slot numbers
# ----------------------------------------------------------------------

class Periodicity(unittest.TestCase):
    zp_csi_rs = pattern_header(prb_granular=1, period=10, offset=5)

    def test_period_10_offset_5(self):
        reoc = opened(image_words(patterns=[(self.zp_csi_rs, [0])]), 0, 4)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(0, 11), 116))

        reoc.strobe(0, 0, 6)
        self.assertEqual(reoc.request(0, 0, 0, 0), (0, 128))

        # a = 1 * 10 + 5, with a strobe in every slot
        for slot in range(7, 10):
            reoc.strobe(0, 0, slot)
        for slot in range(0, 5):
            reoc.strobe(0, 1, slot)
            self.assertEqual(reoc.request(0, 0, 0, 0), (0, 128))
        reoc.strobe(0, 1, 5)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(0, 11), 116))

    def test_absolute_slot_uses_mu(self):
        # mu 1: a = 1 * 20 + 5 = 25, 25 mod 10 = 5
        image = image_words(mu=1, patterns=[(self.zp_csi_rs, [0])])
        reoc = opened(image, 1, 4)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(0, 11), 116))

        # a = 1 * 20 + 15 = 35
        reoc = opened(image, 1, 14)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(0, 11), 116))

        # a = 1 * 20 + 10 = 30
        reoc = opened(image, 1, 9)
        self.assertEqual(reoc.request(0, 0, 0, 0), (0, 128))

    def test_period_0_1_and_offset_beyond(self):
        every = [pattern_header(prb_granular=1, period=0, offset=7),
                 pattern_header(prb_granular=1, period=1, offset=3)]
        never = pattern_header(prb_granular=1, period=4, offset=4)
        reoc = opened(image_words(patterns=[(every[0], [0]), (every[1], [1]),
                                            (never, [2])]), 3, 6)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(0, 23), 104))

    def test_frame_wrap(self):
        # mu 0: the compile at (1023, 9) is of (0, 0), a = 0
        pattern = pattern_header(prb_granular=1, period=7, offset=0)
        reoc = opened(image_words(patterns=[(pattern, [0])]), 1023, 9)
        self.assertEqual(reoc.carriers[0].current_slot, (0, 0))
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(0, 11), 116))

        # mu 3: (5, 79) compiles (6, 0)
        self.assertEqual(model.next_slot(5, 79, 3), (6, 0))
        self.assertEqual(model.next_slot(5, 78, 3), (5, 79))
        self.assertEqual(model.next_slot(1023, 39, 2), (0, 0))

    def test_frame_wrap_every_mu(self):
        # Period 1000 is longer than a frame at every mu, so only the
        # wrap to (0, 0), a = 0, matches offset 0 near the end of frame 1023.
        pattern = pattern_header(prb_granular=1, period=1000, offset=0)
        for mu in range(4):
            last = model.slots_per_frame(mu) - 1
            image = image_words(mu=mu, patterns=[(pattern, [0])])
            reoc = opened(image, 1023, last - 1)
            self.assertEqual(reoc.carriers[0].current_slot, (1023, last))
            self.assertEqual(reoc.request(0, 0, 0, 0), (0, 128))
            reoc.strobe(0, 1023, last)
            reoc.strobe(0, 0, 0)
            self.assertEqual(reoc.request(0, 0, 0, 0), (ones(0, 11), 116))
            reoc.strobe(0, 0, 1)
            self.assertEqual(reoc.request(0, 0, 0, 0), (0, 128))


# ----------------------------------------------------------------------
# Rate-match override
# ----------------------------------------------------------------------

class Override(unittest.TestCase):
    def test_prb_straddling_words(self):
        reoc = opened(image_words(group1=[10], group2=[21]))
        self.assertEqual(reoc.request(0, 0, 0, 1), (ones(120, 127), 120))
        self.assertEqual(reoc.request(0, 0, 1, 1), (ones(0, 3), 124))
        self.assertEqual(reoc.request(0, 0, 0, 2), (0, 128))
        self.assertEqual(reoc.request(0, 0, 1, 0), (0, 128))

        # PRB 21 is subcarriers 252 to 263, word 1 bits 124 to 127 and word 2
        self.assertEqual(reoc.request(0, 0, 1, 3), (ones(0, 3) | ones(124, 127), 120))
        self.assertEqual(reoc.request(0, 0, 2, 2), (ones(0, 7), 120))

    def test_not_in_symbol_counts(self):
        reoc = opened(image_words(group1=list(range(275))))
        self.assertEqual(reoc.request(0, 7, 12, 1), (ALL_ONES, 0))
        self.assertEqual(reoc.carriers[0].symbol_counts(), [3300] * 14)

    def test_group_bits_above_275(self):
        reoc = opened(image_words(group2=[274, 280, 300]))
        self.assertEqual(reoc.request(0, 0, 25, 2), (ones(88, 127), 88))

    def test_or_with_pattern(self):
        pattern = pattern_header(re_start=0x001, symbols=1)
        reoc = opened(image_words(patterns=[(pattern, [0, 1])], group1=[1]))
        self.assertEqual(reoc.request(0, 0, 0, 1), (1 | ones(12, 23), 115))

    def test_change_order_window(self):
        reoc = opened(image_words(group1=[0]), change_order=True)
        self.assertEqual(reoc.request(0, 2, 0, 1, start=2, length=3), (ones(0, 11), 116))
        self.assertEqual(reoc.request(0, 4, 0, 1, start=2, length=3), (ones(0, 11), 116))
        self.assertEqual(reoc.request(0, 5, 0, 1, start=2, length=3), (0, 128))
        self.assertEqual(reoc.request(0, 1, 0, 1, start=2, length=3), (0, 128))

        # 13 + 4 = 17 in 5 bits, so symbol 13 stays inside
        self.assertEqual(reoc.request(0, 13, 0, 1, start=13, length=4), (ones(0, 11), 116))
        self.assertEqual(reoc.request(0, 3, 0, 1, start=13, length=4), (0, 128))

    def test_base_revision_ignores_window(self):
        reoc = opened(image_words(group1=[0]))
        self.assertEqual(reoc.request(0, 5, 0, 1, start=2, length=3), (ones(0, 11), 116))


# ----------------------------------------------------------------------
# Not-ready responses
# ----------------------------------------------------------------------

class NotReady(unittest.TestCase):
    def test_out_of_range(self):
        reoc = opened(image_words())
        carrier = reoc.carriers[0]
        self.assertEqual(reoc.request(0, 14, 0, 0), (ALL_ONES, 0))
        self.assertEqual(reoc.request(0, 1, 26, 0), (ALL_ONES, 0))
        self.assertEqual(reoc.request(0, 15, 31, 3), (ALL_ONES, 0))
        self.assertEqual(carrier.not_ready_count, 3)
        self.assertEqual(carrier.status() & 1, 1)

    def test_before_first_compile(self):
        reoc = model.Reoc()
        self.assertEqual(reoc.request(0, 0, 0, 0), (ALL_ONES, 0))
        load(reoc, image_words())
        self.assertEqual(reoc.request(0, 0, 0, 0), (ALL_ONES, 0))

        # The first strobe compiles the slot after it, not its own.
        reoc.strobe(0, 0, 0)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ALL_ONES, 0))
        reoc.strobe(0, 0, 1)
        self.assertEqual(reoc.request(0, 0, 0, 0), (0, 128))
        self.assertEqual(reoc.carriers[0].not_ready_count, 3)

    def test_skipped_slot(self):
        reoc = opened(image_words(), 0, 0)
        reoc.strobe(0, 0, 3)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ALL_ONES, 0))
        reoc.strobe(0, 0, 4)
        self.assertEqual(reoc.request(0, 0, 0, 0), (0, 128))

    def test_overrun(self):
        reoc = opened(image_words(), 0, 0)
        carrier = reoc.carriers[0]
        reoc.strobe(0, 0, 2, overrun=True)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ALL_ONES, 0))
        self.assertEqual(carrier.status() & 0b100, 0b100)
        reoc.strobe(0, 0, 3)
        self.assertEqual(reoc.request(0, 0, 0, 0), (0, 128))

    def test_count_saturates(self):
        reoc = model.Reoc()
        for _ in range(0x10005):
            reoc.request(0, 0, 0, 0)
        self.assertEqual(reoc.carriers[0].not_ready_count, 0xFFFF)

    def test_reset_clears(self):
        reoc = opened(image_words())
        reoc.request(0, 14, 0, 0)
        reoc.reset()
        carrier = reoc.carriers[0]
        self.assertEqual(carrier.status(), 1 << 10)
        self.assertEqual(carrier.not_ready_count, 0)
        reoc.strobe(0, 0, 2)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ALL_ONES, 0))


# ----------------------------------------------------------------------
# Packet checks
# ----------------------------------------------------------------------

class Packets(unittest.TestCase):
    def setUp(self):
        self.reoc = model.Reoc()
        self.carrier = self.reoc.carriers[2]

    def send(self, header, payload=()):
        self.reoc.desc(1, header)
        for word in payload:
            self.reoc.desc(0, word)

    def test_full_image_then_commit(self):
        self.send(write_header(2, 0, 112), range(112))
        self.assertFalse(self.carrier.torn)
        self.send(commit_header(2))
        self.assertTrue(self.carrier.pending)
        self.assertEqual(self.carrier.desc_error_count, 0)
        self.assertEqual(self.carrier.status(), 1 << 9)

    def test_invalid_opcodes(self):
        for opcode in (0, 3, 15):
            self.send(opcode << 60 | 2 << 16 | 4 << 8, [7] * 4)
        self.assertEqual(self.carrier.desc_error_count, 3)
        self.assertEqual(self.carrier.shadow, [None] * 112)

    def test_length_0(self):
        self.send(write_header(2, 5, 0), [7])
        self.assertEqual(self.carrier.desc_error_count, 1)
        self.assertIsNone(self.carrier.shadow[5])

    def test_address_plus_length(self):
        self.send(write_header(2, 100, 12), [1] * 12)
        self.send(write_header(2, 101, 12), [2] * 12)
        self.send(write_header(2, 255, 255), [3] * 3)
        self.assertEqual(self.carrier.desc_error_count, 2)
        self.assertEqual(self.carrier.shadow[100:112], [1] * 12)

    def test_commit_while_torn(self):
        self.send(commit_header(2))
        self.assertEqual(self.carrier.desc_error_count, 1)
        self.assertFalse(self.carrier.pending)

        # Only a WRITE of all 112 words from address 0 clears torn.
        self.send(write_header(2, 1, 111), range(111))
        self.send(commit_header(2))
        self.send(write_header(2, 0, 111), range(111))
        self.send(commit_header(2))
        self.assertEqual(self.carrier.desc_error_count, 3)
        self.send(write_header(2, 0, 112), range(112))
        self.send(commit_header(2))
        self.assertEqual(self.carrier.desc_error_count, 3)
        self.assertTrue(self.carrier.pending)

    def test_any_packet_while_pending(self):
        self.send(write_header(2, 0, 112), range(112))
        self.send(commit_header(2))
        self.send(write_header(2, 0, 1), [99])
        self.send(commit_header(2))
        self.send(0xF << 60 | 2 << 16)
        self.assertEqual(self.carrier.desc_error_count, 3)
        self.assertEqual(self.carrier.shadow[0], 0)

    def test_cut_write(self):
        self.send(write_header(2, 0, 112), range(50))
        self.assertEqual(self.carrier.desc_error_count, 0)
        self.send(commit_header(2))
        self.assertEqual(self.carrier.desc_error_count, 2)
        self.assertEqual(self.carrier.shadow[:50], list(range(50)))
        self.assertEqual(self.carrier.shadow[50:], [None] * 62)
        self.assertTrue(self.carrier.torn)
        self.assertFalse(self.carrier.pending)

    def test_cut_found_at_own_next_header(self):
        # Carrier 5's header ends carrier 2's payload, but carrier 2 only
        # sees the cut at its own next header.
        self.send(write_header(2, 0, 112), range(112))
        self.send(write_header(2, 0, 20), range(10))
        self.send(write_header(5, 0, 3), [1, 2, 3])
        self.assertEqual(self.carrier.desc_error_count, 0)
        self.assertFalse(self.carrier.torn)
        self.send(write_header(2, 40, 2), [8, 9])
        self.assertEqual(self.carrier.desc_error_count, 1)
        self.assertTrue(self.carrier.torn)
        self.assertEqual(self.carrier.shadow[:12], list(range(10)) + [10, 11])
        self.assertEqual(self.carrier.shadow[40:42], [8, 9])
        self.assertEqual(self.reoc.carriers[5].shadow[:3], [1, 2, 3])

    def test_extra_payload_discarded(self):
        self.send(write_header(2, 10, 2), [1, 2, 3, 4])
        self.send(commit_header(2), [5, 6])
        self.assertEqual(self.carrier.shadow[10:14], [1, 2, None, None])
        self.assertEqual(self.carrier.desc_error_count, 1)

    def test_reserved_header_bits(self):
        reserved = (1 << 41) - 1
        self.send(write_header(2, 0, 112, reserved), range(112))
        self.send(commit_header(2, reserved))
        self.assertEqual(self.carrier.desc_error_count, 0)
        self.assertTrue(self.carrier.pending)

    def test_error_count_saturates(self):
        for _ in range(0x10002):
            self.send(commit_header(2))
        self.assertEqual(self.carrier.desc_error_count, 0xFFFF)

    def test_reset_cuts_packet(self):
        self.send(write_header(2, 0, 112), range(30))
        self.reoc.reset()
        for word in range(30, 112):
            self.reoc.desc(0, word)
        self.send(commit_header(2))
        self.assertEqual(self.carrier.shadow, [None] * 112)
        self.assertEqual(self.carrier.desc_error_count, 1)


# ----------------------------------------------------------------------
# Images written in parts
# ----------------------------------------------------------------------

class ImageParts(unittest.TestCase):
    first = image_words(patterns=[(pattern_header(prb_granular=1), [0])])
    second = image_words(patterns=[(pattern_header(prb_granular=1), [1])])

    def send(self, reoc, header, payload=()):
        reoc.desc(1, header)
        for word in payload:
            reoc.desc(0, word)

    def halves(self, reoc, image, order):
        for address in order:
            self.send(reoc, write_header(0, address, 56), image[address:address + 56])

    def test_two_halves_in_either_order(self):
        for order in ((0, 56), (56, 0)):
            reoc = opened(self.first)
            carrier = reoc.carriers[0]
            self.halves(reoc, self.second, order)
            self.assertTrue(carrier.torn)
            self.send(reoc, commit_header(0))
            self.assertEqual(carrier.desc_error_count, 1)
            self.assertFalse(carrier.pending)

    def test_second_half_after_swap(self):
        # The upper half is refused while the first image is pending, so the
        # lower half from address 0 after the swap does not complete an image.
        reoc = model.Reoc()
        load(reoc, self.first)
        carrier = reoc.carriers[0]
        self.send(reoc, write_header(0, 56, 56), self.second[56:])
        reoc.strobe(0, 0, 0)
        self.send(reoc, write_header(0, 0, 56), self.second[:56])
        self.send(reoc, commit_header(0))
        self.assertEqual(carrier.desc_error_count, 2)
        self.assertFalse(carrier.pending)
        reoc.strobe(0, 0, 1)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(0, 11), 116))

    def test_reset_between_halves(self):
        reoc = model.Reoc()
        self.send(reoc, write_header(0, 56, 56), self.first[56:])
        reoc.reset()
        self.send(reoc, write_header(0, 0, 56), self.first[:56])
        self.send(reoc, commit_header(0))
        self.assertEqual(reoc.carriers[0].desc_error_count, 1)
        self.assertFalse(reoc.carriers[0].pending)

    def test_refused_packet_tears(self):
        refused = (write_header(0, 100, 13), write_header(0, 5, 0), 3 << 60)
        for header in refused:
            reoc = model.Reoc()
            load(reoc, self.first)
            reoc.strobe(0, 0, 0)
            carrier = reoc.carriers[0]
            self.send(reoc, write_header(0, 0, 112), self.second)
            self.assertFalse(carrier.torn)
            self.send(reoc, header, [7])
            self.assertTrue(carrier.torn)
            self.send(reoc, commit_header(0))
            self.assertEqual(carrier.desc_error_count, 2)
            self.assertFalse(carrier.pending)

    def test_refused_while_pending_shows_torn(self):
        reoc = model.Reoc()
        load(reoc, self.first)
        carrier = reoc.carriers[0]
        self.send(reoc, write_header(0, 0, 112), self.second)
        self.assertEqual(carrier.status() >> 9 & 3, 0b11)
        reoc.strobe(0, 0, 0)
        self.assertEqual(carrier.status() >> 9 & 3, 0b10)

    def test_partial_write_after_whole_image(self):
        # A later partial WRITE is stored and compiled, and torn stays clear.
        reoc = opened(self.first)
        carrier = reoc.carriers[0]
        self.send(reoc, write_header(0, 0, 112), self.second)
        self.send(reoc, write_header(0, 17, 1), [1 << 5])
        self.assertFalse(carrier.torn)
        self.send(reoc, commit_header(0))
        self.assertTrue(carrier.pending)
        reoc.strobe(0, 0, 2)
        reoc.strobe(0, 0, 3)
        self.assertEqual(carrier.desc_error_count, 0)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(60, 71), 116))


# ----------------------------------------------------------------------
# Commit and swap
# ----------------------------------------------------------------------

class CommitSwap(unittest.TestCase):
    def test_commit_applies_at_next_strobe(self):
        first = image_words(patterns=[(pattern_header(prb_granular=1), [0])])
        second = image_words(patterns=[(pattern_header(prb_granular=1), [1])])
        reoc = opened(first, 0, 0)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(0, 11), 116))

        # Committed in slot 1, compiled at the strobe of slot 2 for slot 3.
        load(reoc, second)
        reoc.strobe(0, 0, 2)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(0, 11), 116))
        reoc.strobe(0, 0, 3)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(12, 23), 116))

    def test_patterns_and_groups_change_together(self):
        # A pattern moves from the always-on set to group 1.
        pattern = pattern_header(prb_granular=1)
        first = image_words(patterns=[(pattern, [4])])
        second = image_words(group1=[4])
        reoc = opened(first, 0, 0)
        load(reoc, second)
        reoc.strobe(0, 0, 2)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(48, 59), 116))
        self.assertEqual(reoc.request(0, 0, 0, 1), (ones(48, 59), 116))
        reoc.strobe(0, 0, 3)
        self.assertEqual(reoc.request(0, 0, 0, 0), (0, 128))
        self.assertEqual(reoc.request(0, 0, 0, 1), (ones(48, 59), 116))

        # And back again.
        load(reoc, first)
        reoc.strobe(0, 0, 4)
        self.assertEqual(reoc.request(0, 0, 0, 0), (0, 128))
        reoc.strobe(0, 0, 5)
        self.assertEqual(reoc.request(0, 0, 0, 0), (ones(48, 59), 116))
        self.assertEqual(reoc.request(0, 0, 0, 2), (ones(48, 59), 116))

    def test_requests_before_strobe_keep_their_slot(self):
        # The strobe of slot 2 swaps in the second image and compiles slot 3
        # from it, while slot 2 is still served from the first.
        first = image_words(patterns=[(pattern_header(re_start=1, symbols=1 << 13), list(range(275)))])
        second = image_words(patterns=[(pattern_header(re_start=2, symbols=1 << 13), list(range(275)))])
        reoc = opened(first, 0, 0)
        load(reoc, second)
        self.assertEqual(reoc.request(0, 13, 0, 0)[0] & 0xFFF, 0x001)
        reoc.strobe(0, 0, 2)
        self.assertEqual(reoc.request(0, 13, 0, 0)[0] & 0xFFF, 0x001)
        reoc.strobe(0, 0, 3)
        self.assertEqual(reoc.request(0, 13, 0, 0)[0] & 0xFFF, 0x002)

    def test_swap_leaves_old_image_torn(self):
        reoc = opened(image_words(), 0, 0)
        carrier = reoc.carriers[0]
        self.assertTrue(carrier.torn)
        self.assertTrue(carrier.active)
        reoc.desc(1, commit_header(0))
        self.assertEqual(carrier.desc_error_count, 1)

    def test_header_after_strobe_sees_swap(self):
        # A header at the strobe's edge is checked after the swap, so the
        # WRITE is accepted even though a commit was pending before it.
        reoc = model.Reoc()
        load(reoc, image_words())
        reoc.strobe(0, 0, 0)
        reoc.desc(1, write_header(0, 0, 112))
        self.assertEqual(reoc.carriers[0].desc_error_count, 0)

    def test_status_fields(self):
        reoc = model.Reoc()
        load(reoc, image_words())
        carrier = reoc.carriers[0]
        self.assertFalse(carrier.active)
        reoc.strobe(0, 0, 0)
        self.assertEqual(carrier.status(), 1 << 8 | 1 << 10 | model.READY << 12)
        reoc.strobe(0, 0, 1)
        self.assertEqual(carrier.status() >> 12, model.READY | model.READY << 2)

    def test_carriers_are_independent(self):
        reoc = model.Reoc()
        load(reoc, image_words(n_prb=273), carrier=3)
        load(reoc, image_words(n_prb=275), carrier=6)
        for carrier in (3, 6):
            reoc.strobe(carrier, 0, 0)
            reoc.strobe(carrier, 0, 1)
        self.assertEqual(reoc.request(3, 0, 25, 0)[1], 76)
        self.assertEqual(reoc.request(6, 0, 25, 0)[1], 100)
        self.assertEqual(reoc.request(0, 0, 25, 0), (ALL_ONES, 0))

    def test_unwritten_word_cannot_compile(self):
        # After reset a short WRITE at address 0 leaves the rest of the
        # image unwritten, so its COMMIT is refused and nothing compiles.
        reoc = model.Reoc()
        reoc.desc(1, write_header(0, 0, 1))
        reoc.desc(0, 275)
        reoc.desc(1, commit_header(0))
        carrier = reoc.carriers[0]
        self.assertEqual(carrier.desc_error_count, 1)
        self.assertFalse(carrier.pending)
        reoc.strobe(0, 0, 0)
        self.assertFalse(carrier.active)

        # The model itself refuses to read a word that was never written.
        image = image_words()
        image[3] = None
        with self.assertRaises(ValueError):
            model.compile_slot(image, 0, 0)


# ----------------------------------------------------------------------
# Replay files
# ----------------------------------------------------------------------

class ReplayFiles(unittest.TestCase):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen_cases.py")
    names = ("model_desc.hex", "model_params.hex", "model_expect.hex")

    def generate(self, folder):
        subprocess.run([sys.executable, self.script, "--out", folder], check=True)
        contents = {}
        for name in self.names:
            with open(os.path.join(folder, name), "rb") as handle:
                contents[name] = handle.read()
        return contents

    def test_stable_and_well_formed(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            runs = (self.generate(first), self.generate(second))
        self.assertEqual(runs[0], runs[1])

        lines = {name: text.decode().splitlines() for name, text in runs[0].items()}
        for name in self.names:
            self.assertTrue(lines[name][0].startswith("// generated by model/gen_cases.py"))
        self.assertEqual(len(lines["model_desc.hex"]), 1 + 8 * (114 + 9) + 1)
        self.assertEqual(lines["model_desc.hex"][-1], "f" * 17)
        self.assertEqual(len(lines["model_params.hex"]), 3)
        self.assertEqual(len(lines["model_expect.hex"]), 1 + 8 * 364)
        self.assertTrue(all(len(line) == 17 for line in lines["model_desc.hex"][1:]))
        self.assertTrue(all(len(line) == 34 for line in lines["model_expect.hex"][1:]))

        # count field agrees with the word
        for line in lines["model_expect.hex"][1:]:
            value = int(line, 16)
            word = value & ALL_ONES
            self.assertEqual(value >> 128, 128 - bin(word).count("1"))


if __name__ == "__main__":
    unittest.main()
