#!/usr/bin/env python3
# =============================================================================
# zlbp_pair_model.py : port model of two abutted zlbp macros
# =============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zlbp_model as model  # noqa: E402

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

MACROS = ("west", "east")
PAIR_LANES = 2 * model.LANES

# pair ports: records of lanes 0 to 3, then the outer neighbour buses
PORT_RECORD = (0, 1, 2, 3)
PORT_WEST = 4
PORT_EAST = 5

# The neighbour and ring outputs of a macro are registers that no neighbour or
# ring input reaches within the cycle, so the exchange settles in a few passes.
MAX_PASSES = 6


class PairError(model.ModelError):
    pass


# -----------------------------------------------------------------------------
# Stimulus of the pair
# -----------------------------------------------------------------------------

class PairStimulus:
    def __init__(self, core_cycles, ring_cycles, half_cfg, cfg_offset):
        self.core_cycles = core_cycles
        self.ring_cycles = ring_cycles
        self.half_cfg = half_cfg
        self.cfg_offset = cfg_offset
        self.rst_n = np.ones(core_cycles, dtype=np.int64)
        self.start = np.zeros((PAIR_LANES, core_cycles), dtype=np.int64)
        self.steer = np.zeros((PAIR_LANES, core_cycles), dtype=np.int64)
        self.adc_i = np.zeros((PAIR_LANES, core_cycles), dtype=np.int64)
        self.adc_q = np.zeros((PAIR_LANES, core_cycles), dtype=np.int64)
        self.nbrw_in = {}
        self.nbre_in = {}
        self.cfg_rst_n = np.ones(ring_cycles, dtype=np.int64)
        self.ring_in = np.zeros(ring_cycles, dtype=np.int64)

    def nearest_edges(self):
        return self.macro(0, {}, self.ring_in).nearest_edges()

    def macro(self, index, inner_bus, ring_in):
        stimulus = model.Stimulus(self.core_cycles, self.ring_cycles, self.half_cfg, self.cfg_offset)
        lanes = slice(model.LANES * index, model.LANES * (index + 1))
        stimulus.rst_n[:] = self.rst_n
        stimulus.start[:, :] = self.start[lanes]
        stimulus.steer[:, :] = self.steer[lanes]
        stimulus.adc_i[:, :] = self.adc_i[lanes]
        stimulus.adc_q[:, :] = self.adc_q[lanes]
        if index == 0:
            stimulus.nbrw_in = dict(self.nbrw_in)
            stimulus.nbre_in = dict(inner_bus)
        else:
            stimulus.nbrw_in = dict(inner_bus)
            stimulus.nbre_in = dict(self.nbre_in)
        stimulus.cfg_rst_n[:] = self.cfg_rst_n
        stimulus.ring_in[:] = ring_in
        return stimulus


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def bus_words(result, port):
    return {cycle: word for cycle, where, word in result.events if where == port}


class PairResult:
    def __init__(self, stimulus, west, east, passes):
        self.stimulus = stimulus
        self.macros = (west, east)
        self.passes = passes
        self.ring_out = east.ring_out
        self.events = []
        for index, result in enumerate(self.macros):
            for cycle, port, word in result.events:
                if port in model.PORT_RECORD:
                    self.events.append((cycle, PORT_RECORD[model.LANES * index + port], word))
        self.events += [(c, PORT_WEST, w) for c, w in bus_words(west, model.PORT_WEST).items()]
        self.events += [(c, PORT_EAST, w) for c, w in bus_words(east, model.PORT_EAST).items()]
        self.events.sort()
        self.warnings = ["%s: %s" % (MACROS[i], text)
                         for i, result in enumerate(self.macros) for text in result.log.warnings]

    def beams(self, lane):
        return [beam for beam in self.macros[lane // model.LANES].log.beams if beam.lane == lane % model.LANES]


def simulate_pair(stimulus, cut=False):
    # Each pass runs the west macro on the east list of the pass before, then
    # the east macro on what the west one sent. With cut set, the lists across
    # the abutment are dropped, which shows what the exchange decides.
    east_to_west = {}
    for passes in range(1, MAX_PASSES + 1):
        west = model.simulate(stimulus.macro(0, {} if cut else east_to_west, stimulus.ring_in))
        west_to_east = {} if cut else bus_words(west, model.PORT_EAST)
        east = model.simulate(stimulus.macro(1, west_to_east, np.array(west.ring_out, dtype=np.int64)))
        returned = {} if cut else bus_words(east, model.PORT_WEST)
        if returned == east_to_west:
            return PairResult(stimulus, west, east, passes)
        east_to_west = returned
    raise PairError("the lists across the abutment did not settle in %d passes" % MAX_PASSES)
