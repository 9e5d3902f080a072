"""Copy rule of the pending register set (Interface specification, 6.4).

The model states which configuration each slot runs with, given the ring
writes, the CFG_COMMIT hold and commit, the copies at slot ends and the
resets. It works on register values by address and leaves out the refused
writes of SYMBOL and SEARCH, which change nothing.

Run with --check to run its scenarios; each prints its name and the check
fails on the first scenario whose outcome differs from the rule.
"""

import sys

# Pending registers, address: reset value (Interface specification, 6.2)
PENDING = {
    0x01: 0x0000_0000,   # CTRL
    0x02: 0x0000_01E0,   # SYMBOL
    0x03: 0x0000_0000,   # SIGMA2
    0x04: 0x0000_0000,   # CORR_PATTERN0
    0x05: 0x0000_0000,   # CORR_PATTERN1
    0x06: 0x0000_0000,   # CORR_PATTERN2
    0x07: 0x0000_0000,   # CORR_PATTERN3
    0x08: 0x0000_0000,   # CORR_PATTERN4
    0x09: 0x0000_0000,   # CORR_PATTERN5
    0x0A: 0x00FF_FFFF,   # CORR_THRESHOLD
    0x0B: 0x0000_0008,   # SEARCH
    0x0C: 0x0004_0404,   # SLOT
}
CFG_COMMIT = 0x0F


class PendingSet:
    """Ring-domain pending set and the core copy that slots run with."""

    def __init__(self):
        self.core = dict(PENDING)
        self.ring_reset()

    def ring_reset(self):
        self.live = dict(PENDING)
        self.bank = dict(PENDING)
        self.written = set()
        self.committed = set()
        self.hold = False
        self.waiting = False

    def write(self, addr, value):
        if addr == CFG_COMMIT:
            hold, commit = bool(value & 1), bool(value & 2)
            if hold and commit:
                self.bank = dict(self.live)
                self.committed |= self.written
                self.written = set()
                self.waiting = True
            elif not hold and self.hold:
                self.written |= self.committed
                self.committed = set()
                self.waiting = self.waiting or bool(self.written)
            self.hold = hold
        elif addr in PENDING:
            self.live[addr] = value
            self.written.add(addr)
            if not self.hold:
                self.waiting = True

    def read_commit(self):
        return int(self.hold) | (int(self.waiting) << 1)

    def core_reset(self):
        self.core = dict(PENDING)
        if self.hold:
            self.committed = set(PENDING)
        else:
            self.written = set(PENDING)
        self.waiting = True

    def copy(self):
        """The copy at a slot end, or at once while stopped."""
        if not self.waiting:
            return
        if self.hold:
            for addr in self.committed:
                self.core[addr] = self.bank[addr]
            self.committed = set()
        else:
            for addr in self.written:
                self.core[addr] = self.live[addr]
            self.bank = dict(self.live)
            self.written = set()
        self.waiting = False


def check():
    failures = []

    def expect(name, got, want):
        status = "pass" if got == want else "FAIL"
        print(f"{status} {name}")
        if got != want:
            failures.append(f"{name}: got {got!r}, want {want!r}")

    old = (0x1111_1111, 0x2222_2222, 0x0000_1000)
    new = (0x3333_3333, 0x4444_4444, 0x0000_2000)

    def runs(core):
        return (core[0x04], core[0x05], core[0x0A])

    # Without the hold a slot end between the writes mixes the patterns
    p = PendingSet()
    for addr, value in zip((0x04, 0x05, 0x0A), old):
        p.write(addr, value)
    p.copy()
    p.write(0x04, new[0])
    p.copy()
    expect("unheld slot end between pattern writes mixes", runs(p.core),
           (new[0], old[1], old[2]))

    # With the hold the slot end takes the last committed set whole
    p = PendingSet()
    for addr, value in zip((0x04, 0x05, 0x0A), old):
        p.write(addr, value)
    p.copy()
    p.write(CFG_COMMIT, 1)
    p.write(0x04, new[0])
    p.copy()
    expect("held slot end between pattern writes keeps the old set", runs(p.core), old)
    p.write(0x05, new[1])
    p.write(0x0A, new[2])
    p.copy()
    expect("held writes wait without a commit", runs(p.core), old)
    expect("no copy waits while held and uncommitted", p.read_commit(), 1)
    p.write(CFG_COMMIT, 3)
    expect("a commit waits for its copy", p.read_commit(), 3)
    p.copy()
    expect("the commit reaches the next slot whole", runs(p.core), new)

    # A write after the commit does not reach that copy
    p = PendingSet()
    p.write(CFG_COMMIT, 1)
    p.write(0x04, new[0])
    p.write(0x05, new[1])
    p.write(CFG_COMMIT, 3)
    p.write(0x04, old[0])
    p.copy()
    expect("write after a commit stays out of its copy", runs(p.core)[:2], new[:2])
    p.write(CFG_COMMIT, 0)
    p.copy()
    expect("ending the hold lets the waiting write go", runs(p.core)[:2], (old[0], new[1]))

    # Two commits before one copy reach it together
    p = PendingSet()
    p.write(CFG_COMMIT, 1)
    p.write(0x04, new[0])
    p.write(CFG_COMMIT, 3)
    p.write(0x05, new[1])
    p.write(CFG_COMMIT, 3)
    p.copy()
    expect("two commits reach one copy together", runs(p.core)[:2], new[:2])

    # A core reset while held reloads the committed set, not the waiting one
    p = PendingSet()
    p.write(CFG_COMMIT, 1)
    p.write(0x04, new[0])
    p.write(CFG_COMMIT, 3)
    p.copy()
    p.write(0x05, new[1])
    p.core_reset()
    p.copy()
    expect("core reset while held reloads the committed set",
           (p.core[0x04], p.core[0x05]), (new[0], PENDING[0x05]))

    # A ring reset clears the hold
    p.ring_reset()
    expect("ring reset clears the hold", p.read_commit(), 0)

    if failures:
        for line in failures:
            print(line, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--check"]:
        sys.exit(check())
    print(__doc__)
    sys.exit(2)
