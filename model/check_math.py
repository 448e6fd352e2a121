# ------------------------------------------------------------------------------
# check_math.py
# Float64 checks of the model against the mathematics
# ------------------------------------------------------------------------------

import numpy as np

import fp32

LSB = 2.0 ** -22
FP32_EPS = 2.0 ** -24


def q122_matrix(rows):
    return np.array(rows, dtype=np.float64) * LSB


def bidiagonal(b_words, n):
    d = np.array([fp32.to_float(fp32.flush(w & 0xFFFFFFFF)) for w in b_words[:n]])
    e = np.array([fp32.to_float(fp32.flush((w >> 32) & 0xFFFFFFFF)) for w in b_words[:n]])
    e[n - 1] = 0.0
    return np.diag(d) + np.diag(e[: n - 1], 1)


def tolerances(n, rotations_u, rotations_v, tol):
    """Bounds from the rounding of every rotation and the FP32 chase.

    A rotation adds at most half an LSB of rounding to each entry it writes,
    and c and s are each within half an LSB of the FP32 values, which adds at
    most LSB/2 * (|x| + |y|) <= LSB/2 * 2 * 2 per entry. Both grow linearly
    with the rotations applied to a column. The chase itself works in FP32
    with about 40 rounded operations a step and drops every e_i below
    tol * min(|d_i|, |d_(i+1)|).
    """
    per_rotation = LSB / 2 + 2 * LSB
    orth_u = 2 * per_rotation * rotations_u + 4 * LSB
    orth_v = 2 * per_rotation * rotations_v + 4 * LSB
    product = per_rotation * (rotations_u + rotations_v) + 64 * FP32_EPS * max(1, rotations_u + rotations_v) ** 0.5 + n * tol
    return orth_u, orth_v, product


def check(b_words, u0_rows, v0_rows, m, n, tol, outcome, verbose=False):
    """Return a list of failure strings (empty when every check holds)."""
    failures = []
    b0 = bidiagonal(b_words, n)
    u0 = q122_matrix(u0_rows)[:m, :n]
    v0 = q122_matrix(v0_rows)[:n, :n]
    u = q122_matrix(outcome["u"])
    v = q122_matrix(outcome["v"])
    sigma = np.array([fp32.to_float(x) for x in outcome["chase"]["sigmas"]])
    d_final = np.array([fp32.to_float(x) for x in outcome["chase"]["d"]])
    e_final = np.array([fp32.to_float(x) for x in outcome["chase"]["e"]])
    signs = outcome["chase"]["signs"]
    flip = np.array([-1.0 if (signs >> i) & 1 else 1.0 for i in range(n)])
    b_final = np.diag(d_final) + np.diag(e_final[: n - 1], 1)
    rotations = outcome["chase"]["rotations"]
    count_u = sum(1 for r in rotations if r["V"] == 0)
    count_v = len(rotations) - count_u
    per_column_u = 2.0 * count_u / max(1, n - 1) if n > 1 else 0
    per_column_v = 2.0 * count_v / max(1, n - 1) if n > 1 else 0
    orth_u, orth_v, product_tol = tolerances(n, per_column_u, per_column_v, fp32.to_float(tol))

    scale = max(np.max(np.abs(b0)), np.finfo(float).tiny)
    reference = u0 @ b0 @ v0.T
    result = u @ b_final @ (v * flip).T
    product_error = np.max(np.abs(result - reference)) / scale
    if product_error > product_tol:
        failures.append(f"U S V^T error {product_error:.3e} above {product_tol:.3e}")
    # Row products are invariant under any rotation; column products only
    # where the input factor has orthonormal columns (m >= n).
    u_error = np.max(np.abs(u @ u.T - u0 @ u0.T))
    if m >= n:
        u_error = max(u_error, np.max(np.abs(u.T @ u - u0.T @ u0)))
    if u_error > orth_u:
        failures.append(f"U^T U error {u_error:.3e} above {orth_u:.3e}")
    v_error = max(np.max(np.abs(v.T @ v - v0.T @ v0)), np.max(np.abs(v @ v.T - v0 @ v0.T)))
    if v_error > orth_v:
        failures.append(f"V^T V error {v_error:.3e} above {orth_v:.3e}")
    if outcome["status"] & 1 == 0 and n > 1:
        exact = np.sort(np.linalg.svd(b0, compute_uv=False))
        mine = np.sort(np.abs(sigma))
        sigma_error = np.max(np.abs(mine - exact)) / scale
        sigma_tol = product_tol
        if sigma_error > sigma_tol:
            failures.append(f"singular value error {sigma_error:.3e} above {sigma_tol:.3e}")
    if verbose:
        print(f"  product {product_error:.2e} (tol {product_tol:.2e}), "
              f"U {u_error:.2e} (tol {orth_u:.2e}), V {v_error:.2e} (tol {orth_v:.2e})")
    return failures
