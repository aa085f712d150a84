"""Synthetic scenes with known motion for the test cases and the accuracy run.

The background is a smooth random texture with sharp-edged patches, moved
every frame by one affine map (translation, rotation and zoom about the
image centre).  Textured discs move by their own translation in front of it,
so they cover and uncover background.  Pixels are the scene averaged over
2 x 2 sample points.
"""

from dataclasses import dataclass, field

import numpy as np

from .blocks import WIDTH, pack


@dataclass
class Motion:
    shift: tuple = (1.7, 0.9)
    rotation: float = 0.0015
    zoom: float = 1.002


@dataclass
class Disc:
    centre: tuple
    radius: float
    shift: tuple


@dataclass
class Texture:
    """Plane waves under a slowly varying contrast, plus disc patches with constant offsets."""

    waves: np.ndarray
    patches: np.ndarray
    envelope: np.ndarray
    mean: float = 128.0

    def smooth(self, x, y):
        value = np.zeros(np.broadcast(x, y).shape)
        for kx, ky, phase, amplitude in self.waves:
            value += amplitude * np.cos(kx * x + ky * y + phase)
        contrast = np.full(value.shape, 0.35)
        for kx, ky, phase, amplitude in self.envelope:
            contrast += amplitude * np.cos(kx * x + ky * y + phase)
        return self.mean + value * np.clip(contrast, 0.02, 1.0)

    def patch_sum(self, x, y):
        value = np.zeros(np.broadcast(x, y).shape)
        for px, py, radius, offset in self.patches:
            near = ((np.abs(x - px) < radius) & (np.abs(y - py) < radius)).nonzero()
            inside = (x[near] - px) ** 2 + (y[near] - py) ** 2 < radius ** 2
            value[near] += offset * inside
        return value


def _waves(rng, count, shortest, longest, amplitude):
    wavelength = np.exp(rng.uniform(np.log(shortest), np.log(longest), count))
    angle = rng.uniform(0, np.pi, count)
    number = 2 * np.pi / wavelength
    return np.stack([number * np.cos(angle), number * np.sin(angle), rng.uniform(0, 2 * np.pi, count),
                     amplitude * (wavelength / shortest) ** 0.5 * rng.uniform(0.5, 1.0, count)], axis=1)


def random_texture(rng, width, height, waves=48, patch_density=1.0, contrast=1.0, mean=128.0):
    patches = max(4, int(patch_density * 25 * width * height / (1920 * 64)))
    patch_table = np.stack([rng.uniform(-40, width + 40, patches), rng.uniform(-40, height + 40, patches),
                            rng.uniform(4, 40, patches), contrast * rng.choice([-1, 1], patches)
                            * rng.uniform(20, 60, patches)], axis=1)
    envelope = _waves(rng, 4, 300.0, 900.0, 0.45)
    envelope[:, 3] = 0.45 * rng.uniform(0.6, 1.0, 4)
    return Texture(_waves(rng, waves, 6.0, 120.0, 5.0 * contrast), patch_table, envelope, mean)


@dataclass
class Scene:
    height: int
    background: Texture
    motion: Motion
    discs: list = field(default_factory=list)
    disc_textures: list = field(default_factory=list)

    @property
    def centre(self):
        return np.array([(WIDTH - 1) / 2, (self.height - 1) / 2])

    def _matrix(self):
        c, s = np.cos(self.motion.rotation), np.sin(self.motion.rotation)
        return self.motion.zoom * np.array([[c, -s], [s, c]])

    def _unwarp(self, x, y, steps):
        """Background coordinates at frame 0 of points (x, y) of frame ``steps``."""
        inverse = np.linalg.inv(self._matrix())
        shift = np.array(self.motion.shift)
        centre = self.centre
        for _ in range(steps):
            dx = x - centre[0] - shift[0]
            dy = y - centre[1] - shift[1]
            x, y = (inverse[0, 0] * dx + inverse[0, 1] * dy + centre[0],
                    inverse[1, 0] * dx + inverse[1, 1] * dy + centre[1])
        for _ in range(-steps):
            dx = x - centre[0]
            dy = y - centre[1]
            matrix = self._matrix()
            x, y = (matrix[0, 0] * dx + matrix[0, 1] * dy + centre[0] + shift[0],
                    matrix[1, 0] * dx + matrix[1, 1] * dy + centre[1] + shift[1])
        return x, y

    def _disc_masks(self, x, y, index):
        masks = []
        for disc in self.discs:
            cx, cy = self._disc_centre(disc, index)
            masks.append(((x - cx) ** 2 + (y - cy) ** 2) < disc.radius ** 2)
        return masks

    def _disc_centre(self, disc, index):
        return disc.centre[0] + index * disc.shift[0], disc.centre[1] + index * disc.shift[1]

    def frame(self, index):
        """Pixels (H x 1920, uint8) of frame ``index``.

        Smooth texture is taken at the pixel centre, patches and disc
        coverage from 2 x 2 sample points.
        """
        y, x = np.mgrid[0:self.height, 0:WIDTH].astype(float)
        offsets = [(ox, oy) for oy in (-0.25, 0.25) for ox in (-0.25, 0.25)]
        bx, by = self._unwarp(x, y, index)
        value = self.background.smooth(bx, by)
        for ox, oy in offsets:
            value += self.background.patch_sum(*self._unwarp(x + ox, y + oy, index)) / 4

        for disc, texture in zip(self.discs, self.disc_textures):
            cx, cy = self._disc_centre(disc, index)
            rows = slice(max(0, int(cy - disc.radius) - 1), max(0, int(cy + disc.radius) + 2))
            columns = slice(max(0, int(cx - disc.radius) - 1), max(0, int(cx + disc.radius) + 2))
            dx = x[rows, columns] - cx
            dy = y[rows, columns] - cy
            cover = np.zeros(dx.shape)
            inner = texture.smooth(dx, dy)
            for ox, oy in offsets:
                cover += (((dx + ox) ** 2 + (dy + oy) ** 2) < disc.radius ** 2) / 4
                inner += texture.patch_sum(dx + ox, dy + oy) / 4
            value[rows, columns] = (1 - cover) * value[rows, columns] + cover * inner
        return np.clip(np.rint(value), 0, 255).astype(np.uint8)

    def truth(self, index):
        """True motion (H x 1920 x 2, pixels) that brought each pixel of frame ``index`` from frame ``index - 1``."""
        y, x = np.mgrid[0:self.height, 0:WIDTH].astype(float)
        bx, by = self._unwarp(x, y, 1)
        flow = np.stack([x - bx, y - by], axis=-1)
        for disc, mask in zip(self.discs, self._disc_masks(x, y, index)):
            flow[mask] = disc.shift
        return flow

    def block_truth(self, index):
        """True motion of each 2 x 2 block (H/2 x 960 x 2), the mean of its pixels."""
        flow = self.truth(index)
        return flow.reshape(self.height // 2, 2, WIDTH // 2, 2, 2).mean(axis=(1, 3))

    def prior(self, index, code):
        """Blocks of the true motion of frame ``index`` in 1/64 pixel with one code."""
        flow = self.block_truth(index)
        u = np.rint(64 * flow[..., 0]).astype(np.int64)
        v = np.rint(64 * flow[..., 1]).astype(np.int64)
        return pack(u, v, np.full(u.shape, code))


def workload_scene(height, seed=1, contrast=1.0, discs=None):
    """Textured background in translation, rotation and zoom, with moving discs."""
    rng = np.random.default_rng(seed)
    background = random_texture(rng, WIDTH, height, contrast=contrast)
    count = discs if discs is not None else max(3, height // 16)
    discs = []
    textures = []
    for _ in range(count):
        radius = rng.uniform(0.25, 0.45) * min(height, 160)
        centre = (rng.uniform(100, WIDTH - 100), rng.uniform(0.3, 0.7) * height)
        shift = (rng.uniform(-4.5, 4.5), rng.uniform(-2.5, 2.5))
        discs.append(Disc(centre, radius, shift))
        textures.append(random_texture(rng, 2 * radius, 2 * radius, waves=24, patch_density=4.0,
                                       contrast=contrast, mean=rng.uniform(90, 170)))
    return Scene(height, background, Motion(), discs, textures)
