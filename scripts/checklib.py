"""Items, tool runs and the closing line of the project's own checks."""

import os
import subprocess
import sys


class Report:
    def __init__(self, check):
        self.check = check
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, text):
        status = "PASS" if ok else "FAIL"
        print(f"{status} {self.check} {name}: {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def fail(self, name, text):
        return self.item(name, False, text)

    def close(self):
        # A run that judged nothing has not shown anything either.
        if self.passed + self.failed == 0:
            self.fail("items", "no item was judged")
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(1 if self.failed else 0)


def run(report, name, command, log, timeout, env=None, cwd=None):
    """Runs a tool with its output in log; a crash or a time-out fails the item."""
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    full_env = dict(os.environ)
    full_env.update(env or {})
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=full_env, cwd=cwd, timeout=timeout,
                                    start_new_session=True)
        except subprocess.TimeoutExpired:
            report.fail(name, f"{command[0]} ran past {timeout} s, see {log}")
            return False
        except OSError as error:
            report.fail(name, f"{command[0]} did not start: {error}")
            return False
    if result.returncode != 0:
        report.fail(name, f"{command[0]} ended with {result.returncode}, see {log}")
        return False
    return True


def need_files(report, name, paths):
    """Fails the item for each file that is missing, and says whether all are there."""
    missing = [path for path in paths if not os.path.isfile(path)]
    for path in missing:
        report.fail(name, f"missing {path}")
    return not missing


def read_figures(report, name, path, keys):
    """Reads 'key value' lines; an unknown line or a missing key fails the item."""
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                report.fail(name, f"{path}:{number} cannot be read: {line.strip()!r}")
                return None
            figures[words[0]] = words[1]
    for key in keys:
        if key not in figures:
            report.fail(name, f"{path} has no {key}")
            return None
    return figures


def lefs():
    """Technology, cell and macro LEFs of the kit, and the hardened slice if given."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    files = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    files += [os.path.join(platform, f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256")]
    return files


def liberty(corner, out):
    """Liberty of every threshold voltage at one corner (SS, FF or TT), and the SRAM views."""
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    dates = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120"}
    files = []
    os.makedirs(out, exist_ok=True)
    for flavour in ("RVT", "LVT", "SLVT"):
        files += [os.path.join(kit, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib.gz")
                  for group, date in dates.items()]

        # The timer passes no rising edge through a clock gate whose ENA or
        # SE is held at 1, as SE is in scan mode, so its flops would go
        # untimed. The copy drops the condition on the gates' GCLK arc.
        name = f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"
        copy = os.path.join(out, name)
        with open(os.path.join(kit, name)) as handle:
            text = handle.read()
        text = text.replace('when : "(ENA) + (!ENA * SE)";', "")
        with open(copy, "w") as handle:
            handle.write(text)
        files.append(copy)
    files += [os.path.join(kit, f"{macro}.lib") for macro in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256")]
    return files
