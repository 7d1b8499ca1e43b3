"""Tagus-PRM reference model tests"""

import unittest

from prm_model import (
    BLOCKS,
    EMPTY,
    FILLING,
    FULL,
    MATCHED_RATE,
    MATCHED_SLOTS,
    UNMATCHED_RATE,
    Cost,
    Matcher,
    make_key,
)

KEY = make_key(5, 7, 9)
OTHER_SOURCE = make_key(5, 8, 9)
OTHER_TAG = make_key(5, 7, 10)
OTHER_CONTEXT = make_key(6, 7, 9)


class Matching(unittest.TestCase):
    def setUp(self):
        self.matcher = Matcher()

    def test_exact_hit_returns_descriptor_and_message_id(self):
        self.assertEqual(self.matcher.post(KEY, desc=0xABC), (0, 0))
        result = self.matcher.header(KEY, msg_id=0x1234)
        self.assertTrue(result.hit)
        self.assertEqual(result.index, 0)
        self.assertEqual(result.desc, 0xABC)
        self.assertEqual(result.msg_id, 0x1234)

    def test_receive_is_consumed_once(self):
        self.matcher.post(KEY, desc=1)
        self.assertTrue(self.matcher.header(KEY).hit)
        second = self.matcher.header(KEY, msg_id=3)
        self.assertFalse(second.hit)
        self.assertEqual((second.index, second.desc, second.msg_id), (0, 0, 3))

    def test_miss_changes_nothing(self):
        self.matcher.post(KEY, desc=1)
        for key in (OTHER_SOURCE, OTHER_TAG, OTHER_CONTEXT):
            self.assertFalse(self.matcher.header(key).hit)
        self.assertEqual(self.matcher.block_status(0).live, 1)
        self.assertTrue(self.matcher.header(KEY).hit)

    def test_source_wildcard(self):
        self.matcher.post(make_key(5, 0x3FFFF, 9), src_wild=True, desc=2)
        self.assertFalse(self.matcher.header(OTHER_TAG).hit)
        self.assertEqual(self.matcher.header(OTHER_SOURCE).desc, 2)

    def test_tag_wildcard(self):
        self.matcher.post(KEY, tag_wild=True, desc=3)
        self.assertFalse(self.matcher.header(OTHER_SOURCE).hit)
        self.assertEqual(self.matcher.header(OTHER_TAG).desc, 3)

    def test_wildcards_never_cover_context(self):
        self.matcher.post(KEY, src_wild=True, tag_wild=True)
        self.assertFalse(self.matcher.header(OTHER_CONTEXT).hit)

    def test_oldest_candidate_wins(self):
        self.matcher.post(OTHER_SOURCE, desc=1)
        self.matcher.post(KEY, src_wild=True, desc=2)
        self.matcher.post(KEY, desc=3)
        self.assertEqual(self.matcher.header(KEY).desc, 2)
        self.assertEqual(self.matcher.header(KEY).desc, 3)
        self.assertEqual(self.matcher.header(OTHER_SOURCE).desc, 1)

    def test_header_sees_only_earlier_posts(self):
        self.assertFalse(self.matcher.header(KEY).hit)
        self.matcher.post(KEY, desc=4)
        self.assertEqual(self.matcher.header(KEY).desc, 4)

    def test_reopened_block_is_youngest(self):
        matcher = Matcher(192)
        for _ in range(BLOCKS * 192):
            matcher.post(KEY)
        for _ in range(192):
            matcher.header(KEY)
        self.assertEqual(matcher.filling, 0)
        self.assertEqual(matcher.post(KEY, desc=7), (0, 0))
        self.assertEqual(matcher.header(KEY).index, 1 << 8)
        for _ in range(3 * 192 - 1):
            matcher.header(KEY)
        result = matcher.header(KEY)
        self.assertEqual((result.index, result.desc), (0, 7))


class Capacity(unittest.TestCase):
    def fill_block(self, matcher, key=KEY):
        return [matcher.post(key, desc=entry) for entry in range(matcher.entries)]

    def test_fill_order_and_status(self):
        matcher = Matcher()
        self.assertEqual(matcher.block_status(0), (FILLING, 0, 0))
        places = self.fill_block(matcher)
        self.assertEqual(places[0], (0, 0))
        self.assertEqual(places[-1], (0, 255))
        self.assertEqual(matcher.block_status(0), (FULL, 256, 256))
        self.assertEqual(matcher.block_status(1), (FILLING, 0, 0))
        self.assertEqual(matcher.post(KEY), (1, 0))

    def test_lowest_empty_block_is_taken(self):
        matcher = Matcher(192)
        for _ in range(BLOCKS):
            self.fill_block(matcher)
        self.assertTrue(matcher.post_full())
        for _ in range(192):
            matcher.header(KEY)
        self.assertEqual(matcher.block_status(0).state, FILLING)
        self.assertEqual(matcher.filling, 0)
        self.assertEqual(matcher.post(KEY), (0, 0))

    def test_emptied_filling_block_keeps_its_position(self):
        matcher = Matcher()
        matcher.post(KEY)
        matcher.header(KEY)
        self.assertEqual(matcher.block_status(0), (FILLING, 0, 1))
        self.assertEqual(matcher.post(KEY), (0, 1))

    def test_flush_and_reset(self):
        matcher = Matcher()
        self.fill_block(matcher)
        matcher.post(KEY)
        matcher.header(KEY)
        matcher.flush()
        self.assertEqual(matcher.post(OTHER_SOURCE), (0, 0))
        self.assertFalse(matcher.header(KEY).hit)
        self.assertEqual(matcher.posts, 258)
        matcher.reset()
        self.assertEqual((matcher.posts, matcher.headers, matcher.hits), (0, 0, 0))

    def check_one_pinned_receive_per_block(self, entries):
        matcher = Matcher(entries)
        pinned = make_key(1, 1, 1)
        for block in range(BLOCKS):
            self.assertEqual(matcher.post(pinned, desc=block), (block, 0))
            for _ in range(entries - 1):
                matcher.post(KEY)
        for _ in range(BLOCKS * (entries - 1)):
            self.assertTrue(matcher.header(KEY).hit)
        free = BLOCKS * (entries - 1)
        self.assertEqual(matcher.free_entries(), free)
        self.assertTrue(matcher.post_full())
        self.assertIsNone(matcher.post(KEY))
        self.assertEqual(matcher.refused, 1)
        for block in range(BLOCKS):
            self.assertEqual(matcher.block_status(block), (FULL, 1, entries))
        self.assertFalse(matcher.header(KEY).hit)
        result = matcher.header(pinned)
        self.assertEqual((result.hit, result.index, result.desc), (True, 0, 0))
        self.assertFalse(matcher.post_full())
        self.assertEqual(matcher.block_status(0), (FILLING, 0, 0))
        self.assertEqual(matcher.post(KEY), (0, 0))
        return free

    def test_one_pinned_receive_per_block_256(self):
        self.assertEqual(self.check_one_pinned_receive_per_block(256), 1020)

    def test_one_pinned_receive_per_block_192(self):
        self.assertEqual(self.check_one_pinned_receive_per_block(192), 764)

    def test_entries_range(self):
        with self.assertRaises(ValueError):
            Matcher(191)
        with self.assertRaises(ValueError):
            Matcher(257)


class Costs(unittest.TestCase):
    def test_posted_and_matched_message(self):
        cost = Cost()
        for number in range(100):
            cost.post(KEY, desc=number)
            cost.header(KEY, msg_id=number)
        self.assertEqual(cost.total(), 100 * MATCHED_SLOTS)
        self.assertEqual(MATCHED_SLOTS, 5)
        self.assertAlmostEqual(cost.rate(100) / 1e6, 166.67, places=2)
        self.assertAlmostEqual(MATCHED_RATE / 1e6, 166.67, places=2)

    def test_unmatched_headers(self):
        cost = Cost()
        for number in range(100):
            cost.header(KEY, msg_id=number)
        self.assertEqual(cost.total(), 100)
        self.assertAlmostEqual(cost.rate(100) / 1e6, 833.33, places=2)
        self.assertAlmostEqual(UNMATCHED_RATE / 1e6, 833.33, places=2)

    def test_slots_per_operation(self):
        cost = Cost()
        cost.post(KEY)
        cost.header(OTHER_SOURCE)
        cost.header(KEY)
        cost.flush()
        self.assertEqual(
            cost.slots,
            [("post", 2), ("lookup", 1), ("lookup", 1), ("consume", 2), ("clear", 64)],
        )

    def test_refused_post_costs_nothing(self):
        cost = Cost(Matcher(192))
        pinned = make_key(1, 1, 1)
        for _ in range(BLOCKS):
            cost.post(pinned)
            for _ in range(191):
                cost.post(KEY)
        for _ in range(BLOCKS * 191):
            cost.header(KEY)
        before = cost.total()
        self.assertIsNone(cost.post(KEY))
        self.assertEqual(cost.total(), before)


if __name__ == "__main__":
    unittest.main(verbosity=2)
