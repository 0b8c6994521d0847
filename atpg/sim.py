import numpy as np

from atpg import fsim

ZERO, ONE, X = 0, 1, 2


class Simulator:
    def __init__(self, model, protocol, threads):
        self.model = model
        self.protocol = protocol
        self.threads = threads
        self.engine = fsim.Model(model.nets, model.op, model.out, model.first, model.fanin,
                                 model.sources, model.observed, model.observed_kind,
                                 model.state_pairs)
        self.position = {net: k for k, net in enumerate(model.sources)}
        self.input_names = sorted(model.inputs)
        self.input_rows = np.array([self.position[model.inputs[p]] for p in self.input_names])
        self.state_rows = np.array([self.position[f["q"]] for f in model.flops])
        self.column = {net: k for k, net in enumerate(self.engine.input_nets)}

    def frame_inputs(self, kind):
        p = self.protocol
        values = {name: ZERO for name in self.input_names}
        values.update(p.held)
        values[p.scan_enable] = ONE if kind == "shift" else ZERO
        reset = kind == "reset"
        values[p.reset] = p.reset_active if reset else 1 - p.reset_active
        values[p.clock] = ZERO if reset else ONE
        if p.capture_drive:
            for name in p.bidirectional:
                values[name] = X
        return values

    def planes(self, patterns):
        count = len(patterns)
        values = np.full((len(self.model.sources), count), X, dtype=np.uint8)
        for k, (inputs, load) in enumerate(patterns):
            values[self.input_rows, k] = [inputs[name] for name in self.input_names]
            values[self.state_rows, k] = load
        return fsim.pack(values)

    def good(self, patterns):
        values0, values1 = self.planes(patterns)
        planes0, planes1 = self.engine.good(values0, values1, threads=self.threads)
        return fsim.unpack(planes0, planes1, len(patterns))

    def detect(self, patterns, strobe, nets, values):
        values0, values1 = self.planes(patterns)
        mask = 0
        for k, flag in enumerate(strobe):
            if flag:
                mask |= 1 << k
        if len(nets) == 0:
            return np.zeros(0, dtype=np.uint64)
        return self.engine.detect(values0, values1, np.uint64(mask), nets, values,
                                  threads=self.threads)[:, 0]

    def differences(self, pattern, strobe, net, value):
        values0, values1 = self.planes([pattern])
        return self.engine.differences(values0[:, 0], values1[:, 0], strobe, net, value)

    def constants(self, inputs):
        count = len(self.model.sources)
        values = np.full((count, 1), X, dtype=np.uint8)
        for name, value in inputs.items():
            values[self.position[self.model.inputs[name]], 0] = value
        planes0, planes1 = self.engine.good(*fsim.pack(values), threads=self.threads)
        return fsim.unpack(planes0, planes1, 1)[:, 0]
