import fnmatch
import pathlib
import sys
import tomllib

# Each port is held to the first port entry of the slice's sign-off settings that matches its name in
# that mode, as the sign-off command binds them. A port over its budget, a port without one, a line that
# does not parse, a failed session and a mode without budgets at the slow corner all fail.

out, slow, settings_path = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3]
failures = []


def lines(name):
    path = out / name
    if not path.is_file():
        failures.append(f"no {path}")
        return []
    return path.read_text().splitlines()


try:
    with open(settings_path, "rb") as handle:
        entries = tomllib.load(handle)["timing"]["port"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    entries = []
    failures.append(f"cannot read the port budgets in {settings_path}: {error}")


def budget(mode, port, direction):
    key = "input_ns" if direction == "in" else "output_ns"
    for entry in entries:
        if key in entry and fnmatch.fnmatchcase(port, entry["name"]) and mode in entry.get("modes", [mode]):
            return entry[key][1]
    return None


# SESSIONS
print("Flat timing of sbu_top with its slices as netlists\n")
slow_modes = set()
verdicts = lines("verdicts.txt")
for line in verdicts:
    print(line)
    fields = line.split()
    if len(fields) > 4 and fields[:2] == ["FLAT", "TIMING"] and fields[4] == "PASS:":
        if fields[3] == slow:
            slow_modes.add(fields[2])
    else:
        failures.append(f"session: {line}")
if not verdicts:
    failures.append("session: no session left a verdict")
print()
constraints = out / "constraints.txt"
if constraints.is_file():
    print(constraints.read_text().rstrip() + "\n")
usage = out / "usage.txt"
if usage.is_file():
    print("\n".join(line for line in usage.read_text().splitlines() if not line.startswith("Command exited")))
    print()

# PORT BUDGETS
print(f"Slice port budgets at {slow}. Outside is the delay that the top takes beyond the slice boundary,")
print("counted from the mean clock arrival at that copy's registers, worst bit of the four copies.\n")
print(f"{'mode':6} {'port':16} {'dir':4} {'outside ns':>10} {'of period':>9} {'budget ns':>9} {'of period':>9} "
      f"{'margin ns':>9}  worst pin")
judged = 0
budget_modes = set()
for line in lines("budgets.txt"):
    try:
        tag, mode, corner, port, direction, outside, fraction, period, pin = line.split()
        outside_ns, fraction, period_ns = float(outside) / 1000, float(fraction), float(period) / 1000
        if tag != "BUDGET" or direction not in ("in", "out"):
            raise ValueError(tag)
    except ValueError:
        failures.append(f"budget: cannot read '{line}'")
        continue
    budget_modes.add(mode)
    limit = budget(mode, port, direction)
    if limit is None:
        print(f"{mode:6} {port:16} {direction:4} {outside_ns:10.4f} {fraction:9.4f} {'none':>9}")
        failures.append(f"budget: {mode} {port} {direction} has no budget in {settings_path}")
        continue
    judged += 1
    flag = ""
    if outside_ns > limit:
        flag = "  over"
        failures.append(f"budget: {mode} {port} {direction} takes {outside_ns:.4f} ns ({fraction:.4f} of the period)"
                        f" outside the slice against {limit:.4f} ns ({limit / period_ns:.4f}) at {pin}")
    print(f"{mode:6} {port:16} {direction:4} {outside_ns:10.4f} {fraction:9.4f} {limit:9.4f} "
          f"{limit / period_ns:9.4f} {limit - outside_ns:9.4f}  {pin}{flag}")
for mode in sorted(slow_modes - budget_modes):
    failures.append(f"budget: mode {mode} measured no port at {slow}")
if not budget_modes:
    failures.append(f"budget: no port was measured at {slow}")

# VERDICT
print()
for failure in failures:
    print(f"FAIL flat_timing {failure}")
def counted(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


print(f"FLAT TIMING {'FAIL' if failures else 'PASS'}: {counted(len(verdicts), 'session')}, "
      f"{counted(judged, 'port budget')} judged, {counted(len(failures), 'failure')}")
sys.exit(1 if failures else 0)
