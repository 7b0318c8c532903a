"""Model slack against flat slack, pin by pin"""

import sys

PREFIX = sys.argv[7] if len(sys.argv) > 7 else "views_liberty"


def read_dump(path):
    slacks = {}
    with open(path) as channel:
        lines = channel.read().splitlines()
    if not lines or lines[0].startswith("FAIL"):
        return None, lines[0] if lines else f"{path} is empty"
    for line in lines:
        words = line.rsplit(" ", 2)
        if len(words) != 3:
            return None, f"unparsed line in {path}: {line}"
        values = []
        for word in words[1:]:
            if word in ("INF", "-INF", "inf", "-inf"):
                values.append(None)
                continue
            try:
                number = float(word)
            except ValueError:
                return None, f"unparsed slack in {path}: {line}"
            values.append(number if abs(number) < 1e6 else None)
        slacks[words[0].strip("{}")] = values
    return slacks, ""


def finish(result, label, verdict, figure):
    print(f"{PREFIX}: {label} {verdict} {figure}")
    with open(result, "w") as channel:
        channel.write(f"{verdict} {label} {figure}\n")
    sys.exit(0 if verdict == "PASS" else 1)


def main():
    result, label, flat_path, model_path, optimism, pessimism = sys.argv[1:7]
    optimism, pessimism = float(optimism), float(pessimism)
    dumps = []
    for path in (flat_path, model_path):
        try:
            slacks, reason = read_dump(path)
        except OSError:
            slacks, reason = None, f"{path} missing"
        if slacks is None:
            finish(result, label, "FAIL", reason)
        dumps.append(slacks)
    flat, model = dumps
    if set(flat) != set(model):
        finish(result, label, "FAIL", f"the sessions read different pins ({len(flat)} flat, {len(model)} model)")

    # Compare each check where either session times a path
    figures = []
    failed = []
    for index, check in enumerate(("setup", "hold")):
        gaps = []
        one_sided = []
        for name in sorted(flat):
            flat_slack, model_slack = flat[name][index], model[name][index]
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                one_sided.append(name)
                continue
            gaps.append((model_slack - flat_slack, name, flat_slack, model_slack))
        if not gaps:
            finish(result, label, "FAIL", f"no pin has a {check} path in both sessions")
        gaps.sort()
        low, high = gaps[0], gaps[-1]
        print(f"{PREFIX}: {label} {check} at {len(gaps)} pins, model minus flat from {low[0]:+.3f} ns ({low[1]}) "
              f"to {high[0]:+.3f} ns ({high[1]}), {len(one_sided)} timed in one session only")
        figures.append(f"{check} {low[0]:+.3f} to {high[0]:+.3f} ns at {len(gaps)} pins")
        if high[0] > optimism:
            failed.append(f"{check} model {high[0] * 1000:.0f} ps optimistic at {high[1]} (flat {high[2]:+.3f}, model {high[3]:+.3f})")
        if low[0] < -pessimism:
            failed.append(f"{check} model {-low[0] * 1000:.0f} ps pessimistic at {low[1]} (flat {low[2]:+.3f}, model {low[3]:+.3f})")
        if one_sided:
            failed.append(f"{check} timed in one session only at {len(one_sided)} pins, first {one_sided[0]}")
    if failed:
        finish(result, label, "FAIL", "; ".join(failed))
    finish(result, label, "PASS", ", ".join(figures))


main()
