"""Outcome of a ring update when rst_n falls during its round trip between the clocks."""

from dataclasses import dataclass

from .stage import BAD_SOB, RESET_CONFIG

# Where an update cut by the reset lands
LOST = "lost"
LOADED = "loaded"
RETURNED = "returned"

SYNC_FLOPS = 2
FRAME_MASK = 0xFFFF_FFFF


@dataclass(frozen=True)
class Clocks:
    """Rising edges of clk and ring_clk in ps, and the length of rst_n low."""

    clk_period_ps: int = 1000
    clk_first_rise_ps: int = 500
    ring_period_ps: int = 20000
    ring_first_rise_ps: int = 4250
    reset_ps: int = 60000

    def clk_rise_after(self, time_ps):
        return _rise_after(time_ps, self.clk_first_rise_ps, self.clk_period_ps)

    def ring_rise_after(self, time_ps):
        return _rise_after(time_ps, self.ring_first_rise_ps, self.ring_period_ps)


def _rise_after(time_ps, first_ps, period_ps):
    steps = max((time_ps - first_ps) // period_ps + 1, 0)
    return first_ps + steps * period_ps


def update_side(clocks, update_edge_ps, reset_start_ps):
    """Where the update that ring_clk samples at update_edge_ps lands when rst_n falls
    at reset_start_ps: LOST, LOADED (the core loads it, the reply never reaches SR)
    or RETURNED (SR holds the reply). Never after the reset, see frames_after_reset."""
    if clocks.reset_ps < 3 * clocks.ring_period_ps:
        raise ValueError("reset of %d ps is under the specification's 3 ring_clk cycles" % clocks.reset_ps)

    # rst_n asserts both resets at once, so an edge after it takes the reset value.
    # An edge at the same instant would be a race in the testbench.
    request_toggle = update_edge_ps
    core_load = clocks.clk_rise_after(request_toggle) + SYNC_FLOPS * clocks.clk_period_ps
    reply_load = clocks.ring_rise_after(core_load) + SYNC_FLOPS * clocks.ring_period_ps
    for edge in (request_toggle, core_load, reply_load):
        if edge == reset_start_ps:
            raise ValueError("rst_n falls on the clock edge at %d ps" % edge)

    if reset_start_ps < core_load:
        return LOST
    if reset_start_ps < reply_load:
        return LOADED
    return RETURNED


# Ring frames (specification, Configuration ring)

def config_bits(config):
    """Bits 16:0 as the core holds them; alpha above 16 is stored as 16."""
    return (min(config["alpha_row"], 16)
            | config["beta_row"] << 5
            | min(config["alpha_diag"], 16) << 8
            | config["beta_diag"] << 13
            | config["park"] << 16)


def host_frame(config, write, clear):
    """Frame as the host shifts it in, with the fields as written."""
    return (config["alpha_row"]
            | config["beta_row"] << 5
            | config["alpha_diag"] << 8
            | config["beta_diag"] << 13
            | config["park"] << 16
            | write << 17
            | clear << 18)


def reply_frame(status, config):
    return (status << 24 | config_bits(config)) & FRAME_MASK


@dataclass
class RunExpectation:
    side: str
    config_before: int
    sr_before: int
    status_before: int
    first_out: int
    read_reply: int
    write_reply: int
    final_reply: int


def expect_run(clocks, update_edge_ps, reset_start_ps, config_in_force, written, next_config):
    """Expected state just before rst_n falls and frames after the reset for one run.

    Before the reset one valid word outside a block sets bad_sob and a write of
    `written` (clear 0) is under way; `config_in_force` is the configuration before it.
    After the reset the host sends a read (clear 0), a valid word outside a block, a
    write of `next_config` with clear, and a read (clear 0)."""
    side = update_side(clocks, update_edge_ps, reset_start_ps)
    status_before = 1 << BAD_SOB
    written_frame = host_frame(written, 1, 0)

    # SR keeps the host's frame until the reply is loaded, and the shadow copy leaves it.
    before = config_bits(written) if side != LOST else config_bits(config_in_force)
    if side == RETURNED:
        sr_before = reply_frame(status_before, written)
    else:
        sr_before = written_frame

    after = frames_after_reset(next_config)
    return RunExpectation(side, before, sr_before, status_before, *after)


def frames_after_reset(next_config):
    """Frames shifted out after the reset, whatever side the cut update landed on.

    The ring's request toggle resets at the first ring_clk edge in reset and the core's
    synchronizer holds its reset value two clk edges later, long before the core leaves
    its reset; the acknowledge goes the same way within one clk edge. No update therefore
    reaches either domain after the reset, and the reset values stand."""
    first_out = 0
    read_reply = reply_frame(0, RESET_CONFIG)
    write_reply = reply_frame(1 << BAD_SOB, next_config)
    final_reply = reply_frame(0, next_config)
    return first_out, read_reply, write_reply, final_reply
