import numpy as np

ROW_SHIFT = 11
BANK_SHIFT = 9


def word_address(frame, antenna):
    """Word address of a sample in its chip; antenna is 0 or 1 within the chip."""
    return 2 * np.asarray(frame, dtype=np.int64) + np.asarray(antenna, dtype=np.int64)


def split_address(address):
    address = np.asarray(address, dtype=np.int64)
    return {"row": address >> ROW_SHIFT, "bank": (address >> BANK_SHIFT) & 3,
            "column": address & 0x1FF}


def sample_word(samples):
    """{I[15:0], Q[15:0]} words of complex integer samples."""
    samples = np.asarray(samples)
    re = np.real(samples).astype(np.int64) & 0xFFFF
    im = np.imag(samples).astype(np.int64) & 0xFFFF
    return (re << 16) | im


def chip_image(samples, chip):
    """Word image of one SDRAM for (4, frames) samples: antennas 2 chip and 2 chip + 1 interleaved."""
    pair = np.asarray(samples)[2 * chip:2 * chip + 2]
    return sample_word(pair.T.reshape(-1))
