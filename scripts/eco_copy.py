import argparse
import json
import pathlib
import shutil
import subprocess
import sys

SOURCES = ["rtl", "tb", "model", "tests", "doc", "design.json"]


def fail(message):
    print(f"ECO-COPY-ERROR: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("patches", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    root = pathlib.Path.cwd()
    out = arguments.out
    if out.is_absolute():
        fail(f"{out} must be relative to the project's root")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for source in SOURCES:
        path = root / source
        if not path.exists():
            fail(f"{source} is missing")
        if path.is_dir():
            shutil.copytree(path, out / source)
        else:
            shutil.copy2(path, out / source)

    for patch in arguments.patches:
        if not patch.is_file():
            fail(f"{patch} is missing")
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            fail(f"{patch} does not apply")
    rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
    if rejects:
        fail(f"patch left {rejects[0]}")

    # sign-off and the testbench run from the project's root, so the copy's
    # design.json names its files from there, and every bench run reads the
    # copy's test cases
    design_file = out / "design.json"
    design = json.loads(design_file.read_text())
    design["files"] = [str(out / name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [str(out / name) for name in bench["files"]]
    bench["data"] = [str(out / name) for name in bench["data"]]
    cases = out / "tests" / "cases"
    bench["plusargs"] = [f"{entry} +cases={cases}/" for entry in bench["plusargs"]]
    design["model"] = str(out / design["model"])
    if "spec" in design:
        design["spec"] = str(out / design["spec"])
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco copy: {out} with {len(arguments.patches)} patches")


if __name__ == "__main__":
    main()
