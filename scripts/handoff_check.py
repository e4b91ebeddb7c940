import argparse
import hashlib
import json
import os
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        while block := stream.read(1 << 20):
            sha.update(block)
    return sha.hexdigest()


def present(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{path} is missing or empty")
    return path


def judged_input(inputs, suffix, path):
    # the run names its inputs by the paths of its configuration, so match by content
    names = [name for name in inputs if name.endswith(suffix)]
    if not names:
        raise CannotRun(f"the sign-off run lists no input ending in {suffix}")
    value = digest(path)
    for name in names:
        if inputs[name] == value:
            return name, value
    raise CannotRun(f"{path} (sha256 {value[:12]}) is not the {suffix} that the sign-off run judged "
                    f"({', '.join(inputs[name][:12] for name in names)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--run", type=Path, required=True)
    parser.add_argument("--checks", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--duty-corners", nargs="+", required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    try:
        for path in (args.gds, args.def_file, args.database, args.netlist):
            present(path)
        report_path = present(args.run / "report.json")
        for corner in args.corners:
            present(args.run / "parasitics" / f"{corner}.spef")
        try:
            report = json.loads(report_path.read_text())
            inputs = report["inputs"]
            verdict = report["verdict"]
            checks = report["checks"]
        except (ValueError, KeyError) as error:
            raise CannotRun(f"{report_path} cannot be read: {error}")

        def_name, def_sum = judged_input(inputs, ".def", args.def_file)
        gds_name, gds_sum = judged_input(inputs, ".gds", args.gds)

        # Own reports must be newer than the run. One that names another sign-off run (the power
        # and IR run of its own) must name one that judged the same DEF.
        own = ["em_supply.txt", "ir_peak.txt", "tm2_spacing.txt"] + [f"duty_cycle_{corner}.txt" for corner in args.duty_corners]
        run_time = report_path.stat().st_mtime
        for name in own:
            path = present(args.checks / name)
            if path.stat().st_mtime < run_time:
                raise CannotRun(f"{path} is older than {report_path}, so it was made before this run")
            first = path.read_text().splitlines()[0]
            if not first.startswith("sign-off run "):
                continue
            named = Path(first[len("sign-off run "):].split(",")[0].strip())
            if os.path.realpath(named) == os.path.realpath(args.run):
                continue
            try:
                other = json.loads(present(named / "report.json").read_text())["inputs"]
            except (ValueError, KeyError) as error:
                raise CannotRun(f"{named / 'report.json'} cannot be read: {error}")
            if def_sum not in other.values():
                raise CannotRun(f"{path} was made from sign-off run {named}, which judged another DEF")
    except CannotRun as error:
        print(f"handoff inputs: FAIL, {error}")
        return 1

    failed = [name for name, check in checks.items() if check.get("status") not in ("pass", "n/a")]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    with open(args.report, "w") as stream:
        print(f"sign-off run      {args.run}", file=stream)
        print(f"version           {report.get('version', '')}", file=stream)
        print(f"verdict           {verdict}{' (release run)' if report.get('release') else ''}", file=stream)
        print(f"checks            {len(checks)}, not passed: {', '.join(failed) or 'none'}", file=stream)
        print(f"not run           {', '.join(report.get('not_run', [])) or 'none'}", file=stream)
        print(f"DEF judged        {def_name} sha256 {def_sum}", file=stream)
        print(f"GDS judged        {gds_name} sha256 {gds_sum}", file=stream)
        print(f"own reports       {', '.join(own)} from {args.checks}", file=stream)
    print(f"handoff inputs: the DEF and GDS are those that {args.run} judged, verdict {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
