#!/usr/bin/env python3
# Reference model self-test

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bpu_model import (  # noqa: E402
    CALL,
    DYNAMIC,
    HASH_VALUES,
    INDIRECT,
    JUMP,
    REG_COUNTERS,
    REG_STATUS,
    RETURN,
    STATIC_TAKEN,
    BpuModel,
    block_of,
    global_index,
    set_index,
    tag_of,
)

failures = 0


def check(condition, text):
    global failures
    if condition:
        print(f"  ok    {text}")
    else:
        failures += 1
        print(f"  FAIL  {text}")


class Driver:
    def __init__(self, model=None):
        self.model = model or BpuModel()
        self.cycle = 0
        self.accepted = []
        self.offered = []

    def step(self, ready=0, **pins):
        pins["ic_req_ready"] = ready
        result = self.model.step(pins)
        if result["ic_req_valid"]:
            self.offered.append((self.cycle, result["ic_req_addr"]))
            if ready:
                self.accepted.append(
                    (
                        self.cycle,
                        result["ic_req_addr"],
                        result["ic_req_id"],
                        result["ic_req_epoch"],
                        result["ic_req_taken"],
                        result["ic_req_exit_slot"],
                    )
                )
        self.cycle += 1
        return result

    def run(self, count, ready=0):
        for _ in range(count):
            self.step(ready)

    def reset(self):
        for _ in range(8):
            self.step(rst_n=0)
        released = self.cycle
        self.run(300)
        return released

    def hint(self, address, target, branch_class):
        for _ in range(100):
            if self.step(dec_hint_valid=1, dec_hint_addr=address, dec_hint_target=target,
                         dec_hint_class=branch_class)["dec_hint_ready"]:
                return
        raise AssertionError("hint not accepted")

    def redirect(self, identifier, address, branch=0, slot=0, taken=0, branch_class=0, ready=0):
        start = self.cycle
        self.step(ready, be_redirect_valid=1, be_redirect_id=identifier, be_redirect_addr=address,
                  be_redirect_branch=branch, be_redirect_slot=slot, be_redirect_taken=taken,
                  be_redirect_class=branch_class)
        return start

    def retire(self, identifier, branch=0, address=0, taken=0, target=0, branch_class=0, last=1):
        self.step(be_retire_valid=1, be_retire_id=identifier, be_retire_branch=branch, be_retire_addr=address,
                  be_retire_taken=taken, be_retire_target=target, be_retire_class=branch_class, be_retire_last=last)

    def accept(self, count, limit=200):
        goal = len(self.accepted) + count
        for _ in range(limit):
            if len(self.accepted) >= goal:
                break
            self.step(1)
        return self.accepted[goal - count:goal]


def test_reset_address():
    print("reset address and sequential fetch")
    driver = Driver()
    for _ in range(8):
        driver.step(1, rst_n=0)
    check(not driver.offered, "no request while rst_n is low")
    released = driver.cycle
    for _ in range(8):
        driver.step(1)
    first = driver.accepted[0]
    check(first[0] - released == 4, f"first request in cycle {first[0] - released} after release, expected 4")
    check(first[1:] == (0x10000, 0, 0, 0, 0), "first request is the reset address, identifier 0, epoch 0")
    addresses = [entry[1] for entry in driver.accepted]
    check(addresses == [0x10000 + 0x20 * number for number in range(len(addresses))],
          "sequential blocks follow, one a cycle")
    check([entry[0] for entry in driver.accepted] == list(range(first[0], first[0] + len(addresses))),
          "no bubble during the sweep")
    while driver.cycle < released + 257:
        driver.step()
    check(driver.step()["dec_hint_ready"] == 0, "hints are held through the sweep")
    check(driver.step()["dec_hint_ready"] == 1, "dec_hint_ready rises 258 cycles after release")
    check(driver.model.reg_read(REG_STATUS) & 1 == 0, "STATUS shows the sweep done")


def test_taken_hit():
    print("hint, then a zero-bubble taken hit from the target registers")
    driver = Driver()
    driver.reset()
    block, target = 0x20000, 0x24000
    driver.hint(block + 0x10, target, JUMP)
    driver.run(20)
    entry = driver.model.target_buffer(0, set_index(block_of(block)))
    check(entry.valid and entry.tag == tag_of(block_of(block)) and entry.slot == 3 and entry.branch_class == JUMP
          and entry.use == 1 and entry.target == target, "prefill wrote way 0 with use 1")
    driver.redirect(1, block)
    driver.run(10)
    requests = driver.accept(3)
    check([request[1:] for request in requests] == [
        (block, 2, 1, 1, 3), (target, 3, 1, 0, 0), (target + 0x20, 4, 1, 0, 0)],
        "block leaves at slot 3 to the hinted target")
    check([request[0] for request in requests] == [requests[0][0] + number for number in range(3)],
          "requests in consecutive cycles")
    check(driver.model.reg_read(REG_COUNTERS + 0x08) == 0, "no resteer")


def test_resteer_bubble():
    print("target-buffer hit resteers with one bubble")
    driver = Driver()
    driver.reset()
    block, target = 0x28000, 0x2C000
    driver.hint(block + 0x04, target, JUMP)
    driver.run(20)
    driver.model.reg_write(0x04, 1)
    driver.redirect(1, block, ready=0)
    for _ in range(40):
        driver.step(1)
    check([request[1] for request in driver.accepted if request[3] == 0] == [0x10000],
          "one old-path request accepted at the flush edge")
    requests = [request for request in driver.accepted if request[3] == 1]
    check([request[1] for request in requests[:3]] == [block, target, target + 0x20],
          "the dropped block is never offered")
    cycles = [request[0] for request in requests]
    check(cycles[1] - cycles[0] == 2 and cycles[2] - cycles[1] == 1, "one bubble after the block")
    check(requests[0][4:] == (1, 1), "exit slot 1 comes from the target buffer")


def test_redirect_history():
    print("redirect restores history from the checkpoint")
    driver = Driver()
    driver.reset()
    driver.hint(0x30000, 0x30400, JUMP)
    driver.hint(0x30400, 0x30800, STATIC_TAKEN)
    driver.run(20)
    driver.redirect(1, 0x30000)
    driver.run(10)
    requests = driver.accept(3)
    check([request[1] for request in requests] == [0x30000, 0x30400, 0x30800], "two taken blocks")
    checkpoint = driver.model.checkpoint(4)
    check(checkpoint.history == 0b11, "history before the third block holds two taken bits")
    start = driver.redirect(4, 0x40000, branch=1, slot=2, taken=1, branch_class=DYNAMIC)
    check(driver.model.history != 0b111, "history is not restored before edge 1")
    driver.step()
    check(driver.model.history == 0b111, "history is the checkpoint with the resolved outcome shifted in")
    check(driver.model.fetch.rows.index == global_index(block_of(0x40000), 0b111),
          "the redirect block is indexed with the restored history")
    while driver.cycle < start + 3:
        driver.step()
    result = driver.step()
    check(result["ic_req_valid"] and result["ic_req_addr"] == 0x40000 and result["ic_req_epoch"] == 2,
          "redirect shows on the request port three cycles after its cycle")
    check(result["ic_req_id"] == 5, "the redirect block takes the identifier after the named one")
    driver.redirect(4, 0x40000, branch=1, slot=2, taken=0, branch_class=DYNAMIC)
    driver.step()
    check(driver.model.history == 0b110, "a not-taken outcome shifts in a zero")
    driver.redirect(4, 0x40000)
    driver.step()
    check(driver.model.history == 0b11, "a redirect without a branch restores the checkpoint as it was")


def test_return_stack():
    print("call pushes, return pops and predicts from the stack")
    driver = Driver()
    driver.reset()
    caller, callee = 0x50000, 0x54000
    driver.hint(caller + 0x04, callee, CALL)
    driver.hint(callee + 0x08, 0, RETURN)
    driver.run(20)
    driver.redirect(1, caller)
    driver.run(10)
    requests = driver.accept(4)
    check([request[1:] for request in requests] == [
        (caller, 2, 1, 1, 1), (callee, 3, 1, 1, 2), (caller + 0x10, 4, 1, 0, 0), (caller + 0x20, 5, 1, 0, 0)],
        "the return goes to the bundle after the call")
    check([request[0] for request in requests] == [requests[0][0] + number for number in range(4)],
          "call and return hit without a bubble")
    check(driver.model.checkpoint(3).pointer == 1 and driver.model.checkpoint(4).pointer == 0,
          "checkpoints hold the pointer before each block")

    print("return at slot 3 or later pushes the next block")
    driver = Driver()
    driver.reset()
    driver.hint(caller + 0x14, callee, CALL)
    driver.hint(callee, 0, RETURN)
    driver.run(20)
    driver.redirect(1, caller)
    driver.run(10)
    requests = driver.accept(3)
    check([request[1] for request in requests] == [caller, callee, caller + 0x20], "return to the next block")

    print("a return on an empty stack falls through")
    driver = Driver()
    driver.reset()
    driver.hint(callee, 0, RETURN)
    driver.run(20)
    driver.redirect(1, callee)
    driver.run(10)
    requests = driver.accept(2)
    check([request[1:] for request in requests] == [(callee, 2, 1, 0, 0), (callee + 0x20, 3, 1, 0, 0)],
          "predicted not taken")


def test_indirect_search():
    print("indirect search predicts by try 1 and fails at try 1")
    driver = Driver()
    driver.reset()
    driver.accept(4)
    branch, first, second = 0x78000, 0x7C000, 0x7C400
    driver.retire(0, branch=1, address=branch, taken=1, target=first, branch_class=INDIRECT)
    driver.run(20)
    driver.retire(1, branch=1, address=branch, taken=1, target=second, branch_class=INDIRECT)
    driver.run(20)
    model = driver.model
    virtual = block_of(branch) ^ HASH_VALUES[1]
    entry = model.target_buffer(0, set_index(virtual))
    check(entry.valid and entry.tag == tag_of(virtual) and entry.target == second and entry.use == 1,
          "the walk inserted the second target at virtual branch 1")
    check(model.global_counter(global_index(block_of(branch), 0), 0) == 1, "virtual branch 0 counter moved down")
    check(model.global_counter(global_index(virtual, 0), 0) == 2, "virtual branch 1 counter set to 2")
    driver.redirect(40, branch)
    tail = model.tail
    for _ in range(30):
        driver.step(1)
    requests = [request for request in driver.accepted if request[3] == 1]
    check([request[1:] for request in requests[:2]] == [(branch, tail, 1, 1, 0), (second, tail + 1, 1, 0, 0)],
          "the block issues taken and the target follows")
    check(requests[1][0] - requests[0][0] == 4, "try 1 costs three cycles without a request")
    check(model.reg_read(REG_COUNTERS + 0x0C) == 3, "three search cycles counted")
    check(model.checkpoint(tail).source == 3 and model.checkpoint(tail).try_number == 1, "checkpoint names try 1")

    driver.retire(tail, branch=1, address=branch, taken=1, target=second, branch_class=INDIRECT)
    driver.run(20)
    check(model.global_counter(global_index(virtual, 0), 0) == 3, "a match moves the counter up")
    check(model.target_buffer(0, set_index(virtual)).use == 2, "a match moves the use counter up")
    driver.redirect(tail + 4, branch, branch=1, slot=0, taken=1, branch_class=INDIRECT)
    for _ in range(30):
        driver.step(1)
    requests = [request for request in driver.accepted if request[3] == 2]
    check([request[1:] for request in requests[:2]] == [(branch, tail + 5, 2, 1, 0), (first, tail + 6, 2, 0, 0)],
          "a failed search goes on at the entry's own target")
    check(model.reg_read(REG_STATUS) & 2 == 0, "STATUS bit 1 stays clear")


def test_retire_queue():
    print("retire queue pushes out its oldest retire")
    driver = Driver()
    driver.reset()
    driver.accept(8)
    for identifier in range(8):
        driver.retire(identifier, branch=1, address=0x7E004, taken=1, target=0x7E400, branch_class=DYNAMIC)
    driver.run(60)
    model = driver.model
    check(model.in_use == 2, "every retire freed its identifier")
    check(model.reg_read(REG_COUNTERS + 0x10) > 0, "pushed-out training counted as dropped")
    check(model.bimodal_counter(0x7E004) == 3, "the retires that trained saturated the counter")


def test_requests_that_meet():
    print("redirect and retire in the first cycle after core reset")
    driver = Driver()
    for _ in range(8):
        driver.step(rst_n=0)
    driver.step()
    driver.step()
    check(driver.model.reg_read(REG_STATUS) == 1, "STATUS reads 1 while the sweep runs")
    start = driver.redirect(5, 0x90000)
    driver.retire(5)
    for _ in range(6):
        driver.step(1)
    check([request[0] - start for request in driver.accepted[:1]] == [3], "redirect offered three cycles later")
    check([request[1:] for request in driver.accepted[:2]] == [(0x90000, 0, 1, 0, 0), (0x90020, 1, 1, 0, 0)],
          "the reset-address block never issues")
    check(driver.model.reg_read(REG_COUNTERS + 0x18) == 1, "dead-identifier redirect counted")
    check(driver.model.reg_read(REG_COUNTERS + 0x14) == 1, "retire after reset counted as dead")

    print("redirects in consecutive cycles")
    driver = Driver()
    driver.reset()
    driver.redirect(1, 0x92000)
    driver.redirect(0, 0x94000)
    for _ in range(8):
        driver.step(1)
    check([request[1:] for request in driver.accepted[:2]] == [(0x94000, 1, 2, 0, 0), (0x94020, 2, 2, 0, 0)],
          "only the later redirect block is fetched")

    print("history clear while a block advances")
    driver = Driver()
    driver.reset()
    driver.hint(0x96000, 0x96400, JUMP)
    driver.run(20)
    driver.redirect(1, 0x96000)
    driver.run(1)
    driver.model.reg_write(0x04, 4)
    driver.step()
    check(driver.model.tail == 3 and driver.model.history == 0, "the taken block advances and the clear wins")
    driver.step()
    check(driver.model.checkpoint(3).history == 0, "the next block saves the cleared history")


def test_dead_redirect():
    print("redirect naming a free identifier restarts")
    driver = Driver()
    driver.reset()
    driver.hint(0x60000, 0x64000, CALL)
    driver.run(20)
    driver.redirect(1, 0x60000)
    driver.run(10)
    driver.accept(2)
    check(driver.model.history != 0, "history holds the taken call")
    top_valid, _ = driver.model.return_stack.top()
    check(top_valid == 1, "the call pushed")
    driver.redirect(40, 0x68000)
    tail = driver.model.tail
    driver.step()
    check(driver.model.history == 0, "history cleared")
    check(driver.model.return_stack.top()[0] == 0 and driver.model.return_stack.pointer == 0, "return stack cleared")
    check(driver.model.in_use == 0 and driver.model.head == tail, "every identifier freed")
    driver.run(10)
    request = driver.accept(1)[0]
    check(request[1:] == (0x68000, tail, 2, 0, 0), "restart block takes the tail identifier")
    check(driver.model.reg_read(REG_COUNTERS + 0x18) == 1, "dead-identifier redirect counted")
    driver.retire(3)
    driver.step()
    check(driver.model.reg_read(REG_COUNTERS + 0x14) == 1, "retire naming a freed identifier counted")


def test_identifier_reserve():
    print("identifier reserve")
    driver = Driver()
    driver.reset()
    driver.accept(57)
    driver.run(20, ready=1)
    check(len(driver.accepted) == 57, "normal issue stops with 57 identifiers in use")
    check(driver.model.reg_read(REG_STATUS) >> 2 == 57, "STATUS shows 57 in use")
    driver.redirect(56, 0x70000)
    driver.run(10)
    request = driver.accept(1)[0]
    check(request[1:3] == (0x70000, 57), "the redirect block takes a reserved identifier")
    driver.run(20, ready=1)
    check(len(driver.accepted) == 58, "nothing more issues from the reserve")
    check(driver.model.reg_read(REG_STATUS) >> 2 == 58, "STATUS shows 58 in use")
    driver.retire(0)
    driver.run(20, ready=1)
    check(len(driver.accepted) == 58, "one retire leaves fewer than the reserve free")
    driver.retire(1)
    driver.run(20, ready=1)
    check(len(driver.accepted) == 59 and driver.accepted[-1][2] == 58, "a second retire lets one block issue")
    for identifier in range(2, 10):
        driver.retire(identifier)
    driver.run(30, ready=1)
    identifiers = [request[2] for request in driver.accepted[58:]]
    check(identifiers == list(range(58, 64)) + [0, 1, 2], "identifiers wrap after 63")


def main():
    # Fault switch: a return stack that never pushes must fail this test
    if "--fault" in sys.argv[1:]:
        import bpu_model
        bpu_model.ReturnStack.push = lambda self, address: None
    test_reset_address()
    test_taken_hit()
    test_resteer_bubble()
    test_redirect_history()
    test_return_stack()
    test_indirect_search()
    test_retire_queue()
    test_requests_that_meet()
    test_dead_redirect()
    test_identifier_reserve()
    if failures:
        print(f"test_model: FAIL, {failures} checks failed")
        return 1
    print("test_model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
