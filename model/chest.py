"""Transaction-level reference model of CHEST: registers, contexts, occasions and outputs."""

from dataclasses import dataclass, field

import numpy as np

from . import arith, gold

ID_VALUE = 0x4345_0100

ID = 0x000
STATUS = 0x004
ENABLE = 0x008
REFUSED = 0x00C
CARRIER = 0x020
LAG1 = 0x040
LAG2 = 0x044
SNR0 = 0x048
SNR1 = 0x04C
COEF_ADDR = 0x050
COEF_DATA0 = 0x054
COEF_DATA3 = 0x060
CTX = 0x100
CTX_STRIDE = 0x20
CTX_CFG, CTX_RB0, CTX_RB1, CTX_NID, CTX_OCC = 0x0, 0x4, 0x8, 0xC, 0x10

CONTEXTS = 12
CARRIERS = 4
CORESETS_PER_SYMBOL = 3

CTX_MASKS = {CTX_CFG: 0x00FF_3FFF, CTX_RB0: 0xFFFF_FFFF, CTX_RB1: 0x3FFF,
             CTX_NID: 0xFFFF, CTX_OCC: 0x000F_FF1F}
THRESHOLD_MASKS = {LAG1: 0xFFFF_FFFF, LAG2: 0xFF_FFFF, SNR0: 0xFFFF_FFFF, SNR1: 0xFFFF}
CARRIER_MASK = 0x00DF_FFFF


def ctx_address(context, register):
    return CTX + CTX_STRIDE * context + register


@dataclass
class ContextConfig:
    carrier: int
    coreset: int
    first: int
    duration: int
    bundle: int
    contiguous: int
    origin: int
    average_shift: int
    cov_shift: int
    bitmap: int
    nid: int
    period: int
    slot_offset: int

    @classmethod
    def decode(cls, regs):
        cfg, occ = regs[CTX_CFG], regs[CTX_OCC]
        period = 1 << (occ & 0xF)
        if (occ >> 4) & 1:
            period *= 5
        return cls(carrier=cfg & 3, coreset=(cfg >> 2) & 3, first=(cfg >> 4) & 0xF,
                   duration=(cfg >> 8) & 3, bundle=(cfg >> 10) & 3,
                   contiguous=(cfg >> 12) & 1, origin=(cfg >> 13) & 1,
                   average_shift=(cfg >> 16) & 0xF, cov_shift=(cfg >> 20) & 0xF,
                   bitmap=regs[CTX_RB0] | (regs[CTX_RB1] << 32), nid=regs[CTX_NID],
                   period=period, slot_offset=(occ >> 8) & 0xFFF)


@dataclass
class CarrierConfig:
    offset: int
    n_rb: int
    mu: int

    @classmethod
    def decode(cls, word):
        return cls(offset=word & 0xFFF, n_rb=(word >> 12) & 0x1FF, mu=(word >> 22) & 3)


@dataclass
class Context:
    state: str = "idle"
    fresh: bool = False
    average: list = None
    sums: list = field(default_factory=lambda: [0] * 16)
    count: int = 0
    held: ContextConfig = None


@dataclass
class Symbol:
    carrier: int
    frame: int
    slot: int
    symbol: int
    y: np.ndarray
    carrier_cfg: CarrierConfig
    members: list
    first_pass: dict = field(default_factory=dict)


class Chest:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.table = [None] * 256
        self.holding = [0, 0, 0]
        self.coef_refused = False
        self.symbol_in_flight = None
        self.last_symbol = None
        self.clear_clk()

    # resets

    def clear_clk(self):
        self.enable = 0
        self.refused = 0
        self.carriers = [0] * CARRIERS
        self.thresholds = {address: 0 for address in THRESHOLD_MASKS}
        self.coef_addr = 0
        self.ctx_regs = [{register: 0 for register in CTX_MASKS} for _ in range(CONTEXTS)]
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.symbol_in_flight = None

    def reset_clk(self):
        """rst_n pulse: every clk register to 0, the symbol in flight is cut."""
        self.clear_clk()

    def reset_apb(self):
        """presetn pulse: APB state and holding registers cleared, ENABLE bits cleared."""
        self.holding = [0, 0, 0]
        self.coef_refused = False
        self.write_enable(0)

    # register access

    def busy(self, context):
        return self.contexts[context].state != "idle"

    def any_busy(self):
        return any(self.busy(k) for k in range(CONTEXTS))

    def datapath_idle(self):
        return not self.any_busy()

    def status(self):
        busy = sum(1 << k for k in range(CONTEXTS) if self.busy(k))
        return busy | (int(self.datapath_idle()) << 16) | (int(self.coef_refused) << 18)

    def write_enable(self, value):
        self.enable = value & 0xFFF
        for k, context in enumerate(self.contexts):
            on = (self.enable >> k) & 1
            if on and context.state == "idle":
                context.state = "armed"
                context.fresh = True
            elif not on and context.state == "armed":
                context.state = "idle"

    def decode_address(self, address):
        if address & 3:
            return None
        if address in (ID, STATUS, ENABLE, REFUSED, COEF_ADDR, COEF_DATA3):
            return (address,)
        if CARRIER <= address < CARRIER + 4 * CARRIERS:
            return (CARRIER, (address - CARRIER) // 4)
        if address in THRESHOLD_MASKS:
            return (address,)
        if COEF_DATA0 <= address < COEF_DATA3:
            return (COEF_DATA0, (address - COEF_DATA0) // 4)
        if CTX <= address < CTX + CTX_STRIDE * CONTEXTS:
            register = (address - CTX) % CTX_STRIDE
            if register in CTX_MASKS:
                return (CTX, (address - CTX) // CTX_STRIDE, register)
        return None

    def write(self, address, data):
        """APB write; returns the apb_pslverr value."""
        decoded = self.decode_address(address)
        if decoded is None:
            return 1
        kind = decoded[0]
        data &= 0xFFFF_FFFF
        if kind in (ID, STATUS):
            return 0
        if kind == COEF_DATA0:
            self.holding[decoded[1]] = data
            return 0
        if kind == ENABLE:
            self.write_enable(data)
            return 0
        if kind == REFUSED:
            self.refused &= ~data & 0xFFF
            return 0
        if kind == COEF_ADDR:
            self.coef_addr = data & 0xFF
            return 0
        if kind == COEF_DATA3:
            if not self.datapath_idle():
                self.coef_refused = True
                return 1
            word = self.holding[0] | (self.holding[1] << 32) | (self.holding[2] << 64) | (data << 96)
            self.table[self.coef_addr] = word
            self.coef_addr = (self.coef_addr + 1) & 0xFF
            return 0
        if kind == CTX:
            context, register = decoded[1], decoded[2]
            if (self.enable >> context) & 1 or self.busy(context):
                return 1
            self.ctx_regs[context][register] = data & CTX_MASKS[register]
            return 0
        if self.enable or self.any_busy():
            return 1
        if kind == CARRIER:
            self.carriers[decoded[1]] = data & CARRIER_MASK
        else:
            self.thresholds[kind] = data & THRESHOLD_MASKS[kind]
        return 0

    def read(self, address):
        """APB read; returns (apb_prdata, apb_pslverr)."""
        decoded = self.decode_address(address)
        if decoded is None:
            return 0, 1
        kind = decoded[0]
        if kind == ID:
            return ID_VALUE | self.lanes, 0
        if kind == STATUS:
            value = self.status()
            self.coef_refused = False
            return value, 0
        if kind == COEF_DATA0:
            return self.holding[decoded[1]], 0
        if kind == ENABLE:
            return self.enable, 0
        if kind == REFUSED:
            return self.refused, 0
        if kind == COEF_ADDR:
            return self.coef_addr, 0
        if kind == COEF_DATA3:
            return 0, 0
        if kind == CARRIER:
            return self.carriers[decoded[1]], 0
        if kind == CTX:
            return self.ctx_regs[decoded[1]][decoded[2]], 0
        return self.thresholds[kind], 0

    def threshold_values(self):
        lag1, lag2 = self.thresholds[LAG1], self.thresholds[LAG2]
        snr0, snr1 = self.thresholds[SNR0], self.thresholds[SNR1]
        t1 = [(lag1 >> (8 * k)) & 0xFF for k in range(4)]
        t2 = [(lag2 >> (8 * k)) & 0xFF for k in range(3)]
        t3 = [snr0 & 0xFFFF, snr0 >> 16, snr1 & 0xFFFF]
        return t1, t2, t3

    # carrier symbols

    def valid_groups(self, n_rb):
        return sum(1 << g for g in range(arith.GROUPS) if 6 * g < n_rb)

    # A symbol is split at re_first and at its last RE, so that an access or
    # reset placed in mid-symbol lands between the two. The caller keeps such
    # events far from symbol edges, where the block could see another order.

    def symbol_start(self, carrier, frame, slot, symbol, y=None):
        """Occasion matching at re_first.

        y holds the received pilot REs [3 N_RB, antenna, I/Q]. It may be given
        later through symbol_in_flight.y, once the members are known.
        """
        carrier_cfg = CarrierConfig.decode(self.carriers[carrier])
        slot_number = frame * 10 * (1 << carrier_cfg.mu) + slot
        groups = self.valid_groups(carrier_cfg.n_rb)
        members = []
        for k, context in enumerate(self.contexts):
            if context.state == "idle":
                continue
            held = context.held if context.state == "running" else ContextConfig.decode(self.ctx_regs[k])
            covered = (held.carrier == carrier and held.duration > 0
                       and slot_number % held.period == held.slot_offset
                       and held.first <= symbol < held.first + held.duration)
            if context.state == "running" and covered:
                members.append(k)
        for k, context in enumerate(self.contexts):
            if context.state != "armed":
                continue
            held = ContextConfig.decode(self.ctx_regs[k])
            starts = (held.carrier == carrier and held.duration > 0
                      and slot_number % held.period == held.slot_offset
                      and symbol == held.first)
            if not starts:
                continue
            overlap = any(held.bitmap & self.contexts[other].held.bitmap & groups for other in members)
            if overlap or len(members) >= CORESETS_PER_SYMBOL:
                self.refused |= 1 << k
                continue
            context.state = "running"
            context.held = held
            context.sums = [0] * 16
            context.count = 0
            members.append(k)
        self.symbol_in_flight = Symbol(carrier, frame, slot, symbol, y, carrier_cfg, members)

    def symbol_end(self):
        """Last RE taken: returns (estimate rows, covariance beats) of the symbol."""
        current = self.symbol_in_flight
        self.symbol_in_flight = None
        self.last_symbol = current
        if current is None or not current.members:
            return None, []
        n_rb = current.carrier_cfg.n_rb
        if current.y is None or np.shape(current.y)[0] != 3 * n_rb:
            raise ValueError("pilot count does not match the carrier's N_RB")
        t1, t2, t3 = self.threshold_values()
        rows = []
        for k in current.members:
            context = self.contexts[k]
            held = context.held
            parts = arith.segments(held.bitmap, n_rb, held.bundle, held.contiguous)
            if not parts:
                continue
            rbs = [rb for first, count in parts for rb in range(first, first + count)]
            m = arith.sequence_index(rbs, held.origin, current.carrier_cfg.offset)
            cinit = gold.c_init(current.slot, current.symbol, held.nid)
            pilot_rows = (3 * np.asarray(rbs)[:, None] + np.arange(3)).ravel()
            h_all = arith.ls_pilots(np.asarray(current.y)[pilot_rows], m, cinit)
            pilots, start = [], 0
            for first, count in parts:
                pilots.append(h_all[start:start + 3 * count])
                start += 3 * count
            sums = arith.first_pass(pilots)
            set_index = arith.select_set(sums, t1, t2, t3)
            current.first_pass[k] = dict(sums, set=set_index, pilots=pilots)
            for (first, count), h in zip(parts, pilots):
                est = arith.filter_segment(h, set_index, self.table)
                residual, pilot_count = arith.residual_sums(h, est)
                context.sums = [a + b for a, b in zip(context.sums, residual)]
                context.count += pilot_count
                if any(not -arith.SUM_LIMIT <= value < arith.SUM_LIMIT for value in context.sums):
                    raise OverflowError("covariance sum of context %d exceeds 44 bits" % k)
                positions = 12 * first + np.arange(12 * count)
                rows.append((positions, k, held.coreset, est))
        estimates = self.order_estimates(current, rows)
        beats = []
        for k in sorted(current.members):
            context = self.contexts[k]
            held = context.held
            if current.symbol != held.first + held.duration - 1:
                continue
            value = arith.covariance(context.sums, context.count, held.cov_shift)
            context.average = arith.average(None if context.fresh else context.average,
                                            value, held.average_shift)
            context.fresh = False
            for beat in range(4):
                beats.append({"carrier": current.carrier, "coreset": held.coreset, "context": k,
                              "beat": beat, "last": int(beat == 3),
                              "data": arith.pack_beat(context.average[4 * beat:4 * beat + 4])})
            context.state = "armed" if (self.enable >> k) & 1 else "idle"
        return estimates, beats

    def order_estimates(self, current, rows):
        if not rows:
            return None
        positions = np.concatenate([r[0] for r in rows])
        contexts = np.concatenate([np.full(len(r[0]), r[1]) for r in rows])
        coresets = np.concatenate([np.full(len(r[0]), r[2]) for r in rows])
        values = np.concatenate([r[3] for r in rows])
        order = np.argsort(positions, kind="stable")
        positions, contexts, coresets, values = positions[order], contexts[order], coresets[order], values[order]
        last = np.zeros(len(positions), dtype=np.int64)
        for k in set(contexts.tolist()):
            last[np.nonzero(contexts == k)[0][-1]] = 1
        return {"carrier": current.carrier, "symbol": current.symbol, "rb": positions // 12,
                "sc": positions % 12, "coreset": coresets, "context": contexts,
                "last": last, "data": values}

    def symbol(self, carrier, frame, slot, symbol, y):
        self.symbol_start(carrier, frame, slot, symbol, y)
        return self.symbol_end()
