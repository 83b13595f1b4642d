#!/usr/bin/env python3
# Load-order checker reference model

import argparse
import sys

IDLE = "idle"
PERFORMED = "performed"
SQUASHED = "squashed"
REPLAY_TAKEN = "replay taken"

SQUASH_LIMIT = 9
SQUASH_MINIMUM = 7
FULL_SET_MINIMUM = 9
CLAIM_WINDOW = 8
ROB_WAIT = 12
SWEEP_EDGES = 66
WAYS = 4
EPOCHS = 1 << 16
HISTORY = 16


class Violation(Exception):
    pass


class Element:
    def __init__(self, slot, address, cycle, sequence):
        self.slot = slot
        self.address = address
        self.line = address >> 6
        self.accepted = cycle
        self.first_accepted = cycle
        self.sequence = sequence
        self.state = PERFORMED
        self.full_at = None
        self.claimed = False


class Obligation:
    def __init__(self, snoop_cycle, line, element):
        self.snoop_cycle = snoop_cycle
        self.line = line
        self.element = element
        self.deadline = snoop_cycle + SQUASH_LIMIT


class Checker:
    def __init__(self, depth, in_flight_limit):
        self.depth = depth
        self.in_flight_limit = in_flight_limit
        self.events = 0
        self.owed = 0
        self.allowed = 0
        self.seen = 0
        self.reset(None)

    # State

    def reset(self, cycle):
        self.pointer_slot = 0
        self.pointer_epoch = 0
        self.element = [None] * self.depth
        self.latest_intake = [None] * self.depth
        self.last_address = [None] * self.depth
        self.filter = {}
        self.bad_sets = set()
        self.inject_from = None
        self.snoops = []
        self.obligations = []
        self.retire_next = 0
        self.flush_next = None
        self.history = []
        self.squash_cycles = {}
        self.in_reset = cycle is not None
        self.ready_from = 0

    def position(self, slot):
        return (slot - self.pointer_slot) % self.depth

    def sequence_for(self, slot):
        if slot >= self.pointer_slot:
            return (self.pointer_epoch, slot)
        return ((self.pointer_epoch + 1) % EPOCHS, slot)

    def live(self, sequence):
        epoch, slot = sequence
        if epoch == self.pointer_epoch and slot >= self.pointer_slot:
            return True
        return epoch == (self.pointer_epoch + 1) % EPOCHS and slot < self.pointer_slot

    def performed_mask(self):
        mask = 0
        for slot, item in enumerate(self.element):
            if item is not None and item.state == PERFORMED:
                mask |= 1 << slot
        return mask

    def older_unperformed(self, slot, mask, pointer_slot):
        # some slot older than this one, in circular order from the pointer
        position = (slot - pointer_slot) % self.depth
        for offset in range(position):
            if not (mask >> ((pointer_slot + offset) % self.depth)) & 1:
                return True
        return False

    # Filter at transaction level

    def allocate(self, item, cycle):
        key = item.line & 0xFF
        ways = self.filter.setdefault(key, [])
        for way in ways:
            if way["tag"] == item.line and not way["bad"]:
                if not self.live(way["youngest"]) or self.younger(item.sequence, way["youngest"]):
                    way["youngest"] = item.sequence
                self.mark_inject(way, key, cycle)
                return
        for way in ways:
            if not way["bad"] and not self.live(way["youngest"]):
                way.update(tag=item.line, youngest=item.sequence, claimed=cycle)
                item.claimed = True
                self.mark_inject(way, key, cycle)
                return
        if len(ways) < WAYS:
            way = {"tag": item.line, "youngest": item.sequence, "bad": False, "claimed": cycle}
            ways.append(way)
            item.claimed = True
            self.mark_inject(way, key, cycle)
            return

        # set full: the checker may squash this element, or any element of
        # another line that claimed a way of this set just before it, and a
        # pending parity injection is used up without corrupting a way
        if self.inject_from is not None and cycle >= self.inject_from:
            self.inject_from = None
        item.full_at = item.full_at if item.full_at is not None else cycle
        for other in self.element:
            if other is not None and other.line & 0xFF == key and other.claimed \
                    and cycle - other.accepted <= CLAIM_WINDOW and other.full_at is None:
                other.full_at = cycle

    def mark_inject(self, way, key, cycle):
        if self.inject_from is not None and cycle >= self.inject_from:
            way["bad"] = True
            self.bad_sets.add(key)
            self.inject_from = None

    def younger(self, first, second):
        return self.distance(first) > self.distance(second)

    def distance(self, sequence):
        epoch, slot = sequence
        turns = (epoch - self.pointer_epoch) % EPOCHS
        return turns * self.depth + slot - self.pointer_slot

    # Cycle processing

    def cycle(self, number, events):
        self.events += len(events)
        asserted = any(kind == "CORE_RESET" and fields[0] == "0" for kind, fields in events)
        if self.in_reset or asserted:
            for kind, fields in events:
                if kind in ("INTAKE", "SNOOP", "SQUASH", "REPLAY"):
                    raise Violation("%s transferred while rst_core_n is asserted" % kind)

        self.apply_retire(number)
        flushing = self.apply_flush(number)

        for kind, fields in events:
            if kind == "CORE_RESET":
                self.core_reset(number, fields)
        if self.in_reset:
            return

        for kind, fields in events:
            if kind == "REPLAY":
                self.replay(number, fields, flushing)
        self.check_replay_order(number, events)
        intakes = [fields for kind, fields in events if kind == "INTAKE"]
        self.intake(number, intakes)
        self.check_obligations(number, events)
        for kind, fields in events:
            if kind == "SQUASH":
                self.squash(number, fields, flushing)

        self.history.append((number, self.pointer_slot, self.performed_mask()))
        del self.history[:-HISTORY]

        for kind, fields in events:
            if kind == "SNOOP":
                self.snoop(number, fields)
            elif kind == "RETIRE":
                self.retire(number, fields)
            elif kind == "FLUSH":
                self.flush(number, fields)
            elif kind == "INJECT":
                self.inject_from = number

    def core_reset(self, number, fields):
        value = int(fields[0])
        if value == 0:
            self.reset(number)
        elif self.in_reset:
            self.in_reset = False
            self.ready_from = number + SWEEP_EDGES

    def apply_retire(self, number):
        count = self.retire_next
        self.retire_next = 0
        for _ in range(count):
            slot = self.pointer_slot
            item = self.element[slot]
            for obligation in self.obligations:
                if obligation.element is item:
                    raise Violation("slot %d retired before the squash owed by the snoop of line "
                                    "%x at cycle %d" % (slot, obligation.line,
                                                        obligation.snoop_cycle))
            self.element[slot] = None
            self.pointer_slot = (slot + 1) % self.depth
            if self.pointer_slot == 0:
                self.pointer_epoch = (self.pointer_epoch + 1) % EPOCHS

    def apply_flush(self, number):
        first = self.flush_next
        self.flush_next = None
        if first is None:
            return None
        start = self.position(first)
        for offset in range(start, self.depth):
            slot = (self.pointer_slot + offset) % self.depth
            item = self.element[slot]
            self.obligations = [o for o in self.obligations if o.element is not item]
            self.element[slot] = None
        return first

    def flushed_now(self, slot, flushing):
        return flushing is not None and self.position(slot) >= self.position(flushing)

    def intake(self, number, intakes):
        if intakes and number < self.ready_from:
            raise Violation("intake accepted during the clear sweep (ready from cycle %d)"
                            % self.ready_from)
        slots = [int(fields[1]) for fields in intakes]
        for fields in intakes:
            lane, slot, address = int(fields[0]), int(fields[1]), int(fields[2], 16)
            if slots.count(slot) > 1:
                raise Violation("two lanes hand over slot %d in one cycle" % slot)
            if not 0 <= lane < 4 or not 0 <= slot < self.depth:
                raise Violation("intake on lane %d of slot %d is outside the interface"
                                % (lane, slot))
            item = self.element[slot]
            if item is None:
                item = Element(slot, address, number, self.sequence_for(slot))
                self.element[slot] = item
            elif item.state == REPLAY_TAKEN:
                if address != item.address:
                    raise Violation("replayed slot %d handed over with address %x, replayed "
                                    "with %x" % (slot, address, item.address))
                item.state = PERFORMED
                item.accepted = number
            else:
                raise Violation("intake of slot %d, whose entry is %s" % (slot, item.state))
            self.latest_intake[slot] = number
            self.last_address[slot] = address
            self.allocate(item, number)

    def replay(self, number, fields, flushing):
        lane, slot, address = int(fields[0]), int(fields[1]), int(fields[2], 16)
        if slot % 4 != lane:
            raise Violation("replay of slot %d on lane %d; lane n carries slot {word, n}"
                            % (slot, lane))
        if self.flushed_now(slot, flushing):
            return
        item = self.element[slot]
        if item is None or item.state != SQUASHED:
            state = "idle" if item is None else item.state
            raise Violation("replay of slot %d, whose entry is %s" % (slot, state))
        if address != self.last_address[slot]:
            raise Violation("replay of slot %d carries address %x, its last intake had %x"
                            % (slot, address, self.last_address[slot]))
        item.state = REPLAY_TAKEN

    def check_replay_order(self, number, events):
        beat = [int(fields[1]) for kind, fields in events if kind == "REPLAY"]
        if not beat:
            return
        if len({slot // 4 for slot in beat}) > 1:
            raise Violation("replay beat mixes words: slots %s" % beat)
        youngest = max(self.position(slot) for slot in beat)
        for offset in range(youngest):
            slot = (self.pointer_slot + offset) % self.depth
            item = self.element[slot]
            if item is not None and item.state == SQUASHED and slot not in beat:
                raise Violation("replay of slot %d before older squashed slot %d"
                                % ((self.pointer_slot + youngest) % self.depth, slot))

    # Squash

    def squash(self, number, fields, flushing):
        slot = int(fields[0])
        self.seen += 1
        self.squash_cycles = {number: slot}
        if self.flushed_now(slot, flushing):
            return
        item = self.element[slot]
        if item is None:
            raise Violation("squash at slot %d, which holds no element" % slot)
        if not self.squash_allowed(number, item):
            raise Violation("squash at slot %d (line %x) is not allowed by any snoop, full set "
                            "or parity error" % (slot, item.line))
        self.allowed += 1

        # squash the slot and every younger one, up to a flush taking effect now
        start = self.position(slot)
        end = self.position(flushing) if flushing is not None else self.depth
        for offset in range(start, end):
            other = self.element[(self.pointer_slot + offset) % self.depth]
            if other is None:
                continue
            if other.state in (PERFORMED, REPLAY_TAKEN):
                other.state = SQUASHED
            self.obligations = [o for o in self.obligations if o.element is not other]

    def squash_allowed(self, number, item):
        if item.full_at is not None and number - item.full_at >= FULL_SET_MINIMUM:
            return True
        for snoop_cycle, line in self.snoops:
            if not SQUASH_MINIMUM <= number - snoop_cycle <= SQUASH_LIMIT:
                continue
            if line & 0xFF != item.line & 0xFF or item.first_accepted > snoop_cycle + 4:
                continue
            same_line = item.line == line
            bad_set = line & 0xFF in self.bad_sets
            in_flight = any(other is not None and other.line == line
                            and snoop_cycle - self.in_flight_limit <= other.accepted
                            <= snoop_cycle + 2 for other in self.element)
            if not (same_line or bad_set or in_flight):
                continue
            if self.loosely_early(item.slot, snoop_cycle):
                return True
        return False

    def loosely_early(self, slot, snoop_cycle):
        # the checker may judge early up to 3 edges before the snoop and
        # counts squashes that take effect the edge after it
        before = [entry for entry in self.history if entry[0] < snoop_cycle - 3]
        window = [entry for entry in self.history
                  if snoop_cycle - 3 <= entry[0] <= snoop_cycle + 1]
        for number, pointer_slot, mask in before[-1:] + window:
            if self.older_unperformed(slot, mask, pointer_slot):
                return True
        return False

    def check_obligations(self, number, events):
        for obligation in self.obligations:
            if number <= obligation.deadline:
                continue
            late = [int(fields[0]) for kind, fields in events if kind == "SQUASH"
                    and self.position(int(fields[0])) <= self.position(obligation.element.slot)]
            if late:
                raise Violation("squash at slot %d for the snoop of line %x at cycle %d "
                                "registered %d cycles after the snoop (limit 8)"
                                % (late[0], obligation.line, obligation.snoop_cycle,
                                   number - 1 - obligation.snoop_cycle))
            raise Violation("snoop of line %x at cycle %d owes a squash at slot %d or older "
                            "by cycle %d; none arrived"
                            % (obligation.line, obligation.snoop_cycle,
                               obligation.element.slot, obligation.deadline))

    # Snoop, retire, flush

    def snoop(self, number, fields):
        channel, line = fields[0], int(fields[1], 16)
        if channel not in ("L2", "L1"):
            raise Violation("snoop on unknown channel %s" % channel)
        if number < self.ready_from:
            raise Violation("snoop accepted during the clear sweep (ready from cycle %d)"
                            % self.ready_from)
        self.snoops.append((number, line))
        self.snoops = [s for s in self.snoops if number - s[0] <= SQUASH_LIMIT]
        mask = self.performed_mask()
        for item in self.element:
            if item is None or item.state != PERFORMED or item.line != line:
                continue
            if self.older_unperformed(item.slot, mask, self.pointer_slot):
                self.obligations.append(Obligation(number, line, item))
                self.owed += 1

    def retire(self, number, fields):
        count = int(fields[0])
        if not 1 <= count <= 7:
            raise Violation("retire count %d outside 1 to 7" % count)
        for offset in range(count):
            slot = (self.pointer_slot + offset) % self.depth
            item = self.element[slot]
            for older in range(offset + 1):
                earlier = self.latest_intake[(self.pointer_slot + older) % self.depth]
                if earlier is not None and number - earlier < ROB_WAIT:
                    raise Violation("ROB retires slot %d %d cycles after an intake (rule: %d)"
                                    % (slot, number - earlier, ROB_WAIT))
            if number - 1 in self.squash_cycles \
                    and self.position(self.squash_cycles[number - 1]) <= offset:
                raise Violation("ROB retires slot %d in the cycle after a squash at slot %d"
                                % (slot, self.squash_cycles[number - 1]))
            if item is None or item.state != PERFORMED:
                raise Violation("ROB retires slot %d, which is not performed" % slot)
        self.retire_next = count

    def flush(self, number, fields):
        first = int(fields[0])
        if self.retire_next and self.position(first) < self.retire_next:
            raise Violation("flush at slot %d names a slot retired at the same edge" % first)
        self.flush_next = first

    def pending_effect(self):
        return self.retire_next or self.flush_next is not None

    def finish(self, number):
        waiting = [o for o in self.obligations if o.deadline >= number]
        return len(waiting)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int, default=256)
    parser.add_argument("--in-flight-limit", type=int, default=32)
    args = parser.parse_args()

    checker = Checker(args.depth, args.in_flight_limit)
    current = None
    events = []
    ended = False
    line_number = 0
    try:
        for text in sys.stdin:
            line_number += 1
            words = text.split()
            if len(words) < 3 or words[0] != "TRACE":
                continue
            number, kind, fields = int(words[1]), words[2], words[3:]
            if current is not None and number < current:
                raise Violation("trace goes back in time at line %d" % line_number)
            if number != current and current is not None:
                checker.cycle(current, events)
                events = []

                # run the edge at which a retire or flush takes effect
                if number > current + 1 and checker.pending_effect():
                    current += 1
                    checker.cycle(current, [])
            current = number
            if kind == "END":
                checker.cycle(current, events)
                events = []
                ended = True
                break
            events.append((kind, fields))
        if not ended:
            raise Violation("trace has no END line")
    except Violation as violation:
        print("reference: cycle %s: %s" % (current, violation))
        print("%d passed, 1 failed" % checker.events)
        return 1
    except (ValueError, IndexError) as error:
        print("reference: malformed trace line %d: %s" % (line_number, error))
        print("%d passed, 1 failed" % checker.events)
        return 1

    waiting = checker.finish(current)
    print("reference: %d events checked, squashes owed %d, allowed %d, seen %d"
          % (checker.events, checker.owed, checker.allowed, checker.seen))
    if waiting:
        print("reference: %d owed squashes were still due when the trace ended, not checked"
              % waiting)
    print("%d passed, 0 failed" % checker.events)
    return 0


if __name__ == "__main__":
    sys.exit(main())
