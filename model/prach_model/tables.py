import argparse

from . import fft


def main():
    parser = argparse.ArgumentParser(prog="python -m prach_model.tables")
    parser.add_argument("--out", required=True, help="directory for the twiddle ROM hex files")
    args = parser.parse_args()
    for path in fft.write_twiddle_hex(args.out):
        print(path)


if __name__ == "__main__":
    main()
