"""A design file of the revision: the base's, with its RTL and testbench read from the patched
copies in the revision's build folder. New testbench files of the revision join the bench ahead
of the bench's top file."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="design file of the base")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--tb", required=True, help="folder of the patched testbench")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.base) as stream:
        design = json.load(stream)

    def moved(path):
        folder, name = os.path.split(path)
        if folder == "rtl":
            return os.path.join(arguments.rtl, name)
        if folder == "tb":
            return os.path.join(arguments.tb, name)
        return path

    for field in ("files",):
        design[field] = [moved(path) for path in design[field]]
    bench = design["bench"]
    files = [moved(path) for path in bench["files"]]
    listed = {os.path.basename(path) for path in bench["files"]}
    extra = sorted(name for name in os.listdir(arguments.tb)
                   if name.endswith(".sv") and name not in listed and name.endswith("_check.sv"))
    top_file = next(index for index, path in enumerate(files) if os.path.basename(path) == "uci_tb.sv")
    files[top_file:top_file] = [os.path.join(arguments.tb, name) for name in extra]
    bench["files"] = files
    if "model" in design:
        design["model"] = moved(design["model"])
    with open(arguments.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
