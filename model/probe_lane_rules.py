#!/usr/bin/env python3
"""Changed lane rules against the committed lane scenarios"""

import os
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

MODEL = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.normpath(os.path.join(MODEL, "..", "tests", "cases"))
SCENARIOS = ("track", "events", "tick", "reset")

# Each change swaps one text of vtl_lane.py for another
CHANGES = {
    "new rates used on the code epoch sample": (
        "        # mix the selected band\n",
        "        if self.epoch_next:\n"
        "            self.code_rate_active = self.code_rate_pending\n"
        "            self.carr_rate_active = self.carr_rate_pending\n"
        "            self.seq_active = self.seq_pending\n"
        "            self.band_active = self.band_pending\n"
        "        # mix the selected band\n"),
    "code-epoch count restarted on enable": (
        "            self.first_sample = bool(enable) and not self.enable\n",
        "            self.first_sample = bool(enable) and not self.enable\n"
        "            if self.first_sample:\n"
        "                self.code_epoch_count = 0\n"),
    "phases restarted on enable": (
        "            self.first_sample = bool(enable) and not self.enable\n",
        "            self.first_sample = bool(enable) and not self.enable\n"
        "            if self.first_sample:\n"
        "                self.carr_phase = 0\n"
        "                self.code_phase = 0\n"
        "                self.half_chip = 0\n"),
    "no apply at the tick": ("(tick and not self.epoch_seen)", "False"),
    "rate taken in the clock of its delivery": (
        "        elif self.enable:\n"
        "            record = self.process(sample_bits, tick, filter_epoch, sample_in_epoch)\n",
        "        elif self.enable:\n"
        "            if rate is not None:\n"
        "                self.code_rate_pending = self.stored_code_rate(rate[0])\n"
        "                self.carr_rate_pending = rate[1] & MASK32\n"
        "                self.seq_pending = rate[2] & 0xFF\n"
        "            record = self.process(sample_bits, tick, filter_epoch, sample_in_epoch)\n"),
    "pending rates kept through a lane reset": (
        "            self.reset_datapath()\n",
        "            pending = (self.code_rate_pending, self.carr_rate_pending, self.seq_pending)\n"
        "            self.reset_datapath()\n"
        "            self.code_rate_pending, self.carr_rate_pending, self.seq_pending = pending\n"),
    "code-epoch count kept through a lane reset": (
        "            self.reset_datapath()\n",
        "            count = self.code_epoch_count\n"
        "            self.reset_datapath()\n"
        "            self.code_epoch_count = count\n"),
    "early and late swapped": (
        "early = HALF_CHIP_VALUE[(self.half_chip + 1) % HALF_CHIPS]",
        "early = HALF_CHIP_VALUE[(self.half_chip + HALF_CHIPS - 1) % HALF_CHIPS]"),
    "band of the record taken after the apply": (
        "status = (self.band_active << 31)", "status = (self.band_pending << 31)"),
    "active band cleared by a lane reset": (
        "            self.reset_datapath()\n",
        "            self.reset_datapath()\n"
        "            self.band_active = 0\n"),
    "pending band applied by a lane reset": (
        "            self.reset_datapath()\n",
        "            self.reset_datapath()\n"
        "            self.band_active = self.band_pending\n"),
    "tick inside a lane reset applies the band": (
        "            self.reset_datapath()\n",
        "            self.reset_datapath()\n"
        "            if tick and self.enable:\n"
        "                self.band_active = self.band_pending\n"),
    "first tick after a lane reset ignored": (
        "            self.reset_datapath()\n",
        "            self.reset_datapath()\n"
        "            self.epoch_seen = True\n"),
    "tick in the first clock after a lane reset ignored": (
        "        elif self.enable:\n"
        "            record = self.process(sample_bits, tick, filter_epoch, sample_in_epoch)\n",
        "        elif self.enable:\n"
        "            released = getattr(self, 'reset_before', False)\n"
        "            record = self.process(sample_bits, tick and not released, filter_epoch, sample_in_epoch)\n"
        "        self.reset_before = lane_reset\n"),
    "band change of an enabled lane applied on delivery": (
        "            self.band_pending = int(bool(band))\n",
        "            self.band_pending = int(bool(band))\n"
        "            self.band_active = self.band_pending\n"),
}


def generate(folder, change):
    model = os.path.join(folder, "model")
    cases = os.path.join(folder, "cases")
    os.makedirs(model)
    for name in ("vtl_lane.py", "vtl_signal.py", "gen_lane_vectors.py"):
        shutil.copy(os.path.join(MODEL, name), model)
    if change is not None:
        path = os.path.join(model, "vtl_lane.py")
        text = open(path).read()
        old, new = change
        if old not in text:
            return None
        open(path, "w").write(text.replace(old, new))
    subprocess.run([sys.executable, os.path.join(model, "gen_lane_vectors.py"), "--out", cases],
                   check=True, capture_output=True, env=dict(os.environ, PYTHONDONTWRITEBYTECODE="1"))
    differing = []
    for scenario in SCENARIOS:
        name = f"lane_{scenario}_dumps.hex"
        if open(os.path.join(cases, name)).read() != open(os.path.join(CASES, name)).read():
            differing.append(scenario)
    return differing


def main():
    failures = 0
    passes = 0
    with tempfile.TemporaryDirectory() as work, ThreadPoolExecutor(max_workers=4) as pool:
        print(f"regenerating the scenarios unchanged and with {len(CHANGES)} changed rules")
        unchanged = pool.submit(generate, os.path.join(work, "unchanged"), None)
        changed = {name: pool.submit(generate, os.path.join(work, f"change{index}"), change)
                   for index, (name, change) in enumerate(CHANGES.items())}

        differing = unchanged.result()
        if differing:
            print(f"FAIL committed records differ from the model in {', '.join(differing)}")
            failures += 1
        else:
            print("ok   committed records match the model")
            passes += 1
        for name, future in changed.items():
            differing = future.result()
            if differing is None:
                print(f"FAIL {name}: the text to change is no longer in vtl_lane.py")
                failures += 1
            elif not differing:
                print(f"FAIL {name}: no scenario records change")
                failures += 1
            else:
                print(f"ok   {name}: records change in {', '.join(differing)}")
                passes += 1
    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
